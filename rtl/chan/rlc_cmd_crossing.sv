// Command word crossing
module rlc_cmd_crossing (input logic core_clk, input logic core_rst, input logic push_valid, input logic [rlc_pkg::CMD_WORD_BITS-1:0] push_word, output logic push_ready,
                         input logic phy_clk, input logic phy_rst, output logic pop_valid, output logic [rlc_pkg::CMD_WORD_BITS-1:0] pop_word, input logic pop_ready,
                         input logic test_enable);

  localparam int WIDTH = rlc_pkg::CMD_WORD_BITS;
  localparam int DEPTH = 8;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [3:0] write_pointer;
  logic [3:0] write_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic [7:0] push_stopped;
  logic push_clear;
  logic push;

  logic [3:0] read_pointer;
  logic [3:0] read_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic [7:0] pop_stopped;
  logic pop_clear;
  logic pop_held;
  logic load;

  // Push side

  rlc_sync #(.WIDTH(4), .STAGES(2)) u_read_sync (
    .clk(core_clk),
    .d(read_gray),
    .q(read_gray_synced)
  );

  assign push_ready = !core_rst && write_gray != {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign push = push_valid && push_ready;
  assign write_next = write_pointer + 4'd1;

  // Clear the pointer eight cycles into reset, once the pop side has stopped too
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      push_stopped <= {push_stopped[6:0], 1'b1};
    end else begin
      push_stopped <= '0;
    end
  end

  assign push_clear = core_rst && push_stopped[7];

  always_ff @(posedge core_clk) begin
    if (push_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Clock each storage row only when it is written
  // The rows hold in all but one push of eight. Synthesis can't gate them itself, because the
  // words are read under the crossing's delay constraint.
  for (genvar row = 0; row < DEPTH; row++) begin : storage_row
    logic             row_clock;
    logic [WIDTH-1:0] word;

    rlc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (push && write_pointer[2:0] == 3'(row)),
      .test_enable (test_enable),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      word <= push_word;
    end

    assign storage[row] = word;
  end

  // Pop side

  rlc_sync #(.WIDTH(4), .STAGES(2)) u_write_sync (
    .clk(phy_clk),
    .d(write_gray),
    .q(write_gray_synced)
  );

  assign read_next = read_pointer + 4'd1;
  assign load = !phy_rst && read_gray != write_gray_synced && (!pop_held || pop_ready);
  assign pop_valid = pop_held && !phy_rst;

  // Clear the pointer eight cycles into reset, once the push side has stopped too
  always_ff @(posedge phy_clk) begin
    if (phy_rst) begin
      pop_stopped <= {pop_stopped[6:0], 1'b1};
    end else begin
      pop_stopped <= '0;
    end
  end

  assign pop_clear = phy_rst && pop_stopped[7];

  always_ff @(posedge phy_clk) begin
    if (pop_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // Hold the head word in the output register
  always_ff @(posedge phy_clk) begin
    if (pop_clear) begin
      pop_held <= 1'b0;
    end else if (load) begin
      pop_held <= 1'b1;
    end else if (pop_valid && pop_ready) begin
      pop_held <= 1'b0;
    end
  end

  always_ff @(posedge phy_clk) begin
    if (load) begin
      pop_word <= storage[read_pointer[2:0]];
    end
  end

endmodule
