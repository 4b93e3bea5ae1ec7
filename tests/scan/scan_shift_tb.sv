// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int MAX_CHAINS = 64;
  localparam int MAX_LENGTH = 1 << 16;
  localparam int EXTRA = 64;
  localparam int PROGRESS = 1000;

  logic clock;
  logic scan_en;
  logic test_mode;
  logic [MAX_CHAINS-1:0] scan_in;
  logic [MAX_CHAINS-1:0] scan_out;

  scan_shift_dut u_dut (
    .clock(clock),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run every clock at the shift period of 10 ns
  initial clock = 1'b0;
  always #5 clock = ~clock;

  string table_name;
  int table_file;
  int seed;
  int chains;
  int length [MAX_CHAINS];
  bit inverts [MAX_CHAINS];
  int checked [MAX_CHAINS];
  int errors [MAX_CHAINS];
  bit sent [MAX_CHAINS][];
  int cycles;
  int passed;
  int failed;
  int chain;
  int chain_length;
  int chain_inverts;
  int status;
  bit expected;

  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Read the chain table
    // Each row gives a chain, its length in flops and whether its output is inverted.
    if (!$value$plusargs("table=%s", table_name)) table_name = "chains.txt";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int c = 0; c < MAX_CHAINS; c++) length[c] = -1;
    chains = 0;
    table_file = $fopen(table_name, "r");
    if (table_file == 0) $fatal(1, "scan_shift_tb: cannot open the chain table %s", table_name);
    while (!$feof(table_file)) begin
      status = $fscanf(table_file, "%d %d %d\n", chain, chain_length, chain_inverts);
      if (status != 3) break;
      if (chain < 0 || chain >= MAX_CHAINS || chain_length < 0 || chain_length > MAX_LENGTH || chain_inverts > 1)
        $fatal(1, "scan_shift_tb: bad table row: chain %0d length %0d inverts %0d", chain, chain_length,
               chain_inverts);
      if (chain != chains) $fatal(1, "scan_shift_tb: table row of chain %0d out of order", chain);
      length[chain] = chain_length;
      inverts[chain] = 1'(chain_inverts);
      chains++;
    end
    $fclose(table_file);
    if (chains == 0) $fatal(1, "scan_shift_tb: no chain in %s", table_name);

    // Draw the patterns
    cycles = 0;
    for (int c = 0; c < chains; c++) begin
      if (length[c] + EXTRA > cycles) cycles = length[c] + EXTRA;
      checked[c] = 0;
      errors[c] = 0;
    end
    void'($urandom(seed));
    for (int c = 0; c < chains; c++) begin
      sent[c] = new[cycles + 1];
      for (int k = 0; k <= cycles; k++) sent[c][k] = 1'($urandom());
    end
    $display("scan_shift_tb: %0d chains, %0d shift cycles, seed %0d", chains, cycles, seed);

    // Shift and compare every bit that has passed a whole chain
    // A chain of L flops shows at its output, after the edge of cycle k, the bit driven at cycle k + 1 - L.
    scan_en = 1'b1;
    test_mode = 1'b1;
    for (int c = 0; c < chains; c++) scan_in[c] = sent[c][0];
    for (int k = 0; k < cycles; k++) begin
      @(posedge clock);
      @(negedge clock);
      for (int c = 0; c < chains; c++) begin
        if (length[c] > 0 && k + 1 >= length[c]) begin
          expected = sent[c][k + 1 - length[c]] ^ inverts[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (errors[c] < 4)
              $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b", c, k, scan_out[c],
                       expected);
            errors[c]++;
          end
        end
        scan_in[c] = sent[c][k + 1];
      end
      if ((k + 1) % PROGRESS == 0) $display("scan_shift_tb: %0d of %0d cycles", k + 1, cycles);
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (int c = 0; c < chains; c++) begin
      if (length[c] == 0) begin
        $display("scan_shift_tb: chain %0d FAIL (no length to check against)", c);
        failed++;
      end else if (errors[c] == 0) begin
        $display("scan_shift_tb: chain %0d length %0d PASS (%0d bits)", c, length[c], checked[c]);
        passed++;
      end else begin
        $display("scan_shift_tb: chain %0d length %0d FAIL (%0d of %0d bits wrong)", c, length[c], errors[c],
                 checked[c]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "scan_shift_tb: %0d chains failed", failed);
    $finish;
  end
endmodule
