// RLDRAM3 pair of one channel
`timescale 1ns / 1ps

module rlc_rldram_model #(
  parameter int READ_LATENCY = 12,
  parameter int CHANNEL = 0
) (
  input  logic         phy_clk,
  input  logic         cmd0_valid,
  input  logic         cmd0_write,
  input  logic [3:0]   cmd0_bank,
  input  logic [17:0]  cmd0_addr,
  input  logic         cmd1_valid,
  input  logic [3:0]   cmd1_bank,
  input  logic [287:0] wrdata,
  output logic         rddata_valid,
  output logic [287:0] rddata,
  input  logic         check_enable,
  input  logic         quiet,
  input  logic [3:0]   row_cycle,
  input  logic         refresh_check,
  input  logic [15:0]  refresh_interval
);

  // Sample outputs well after the edge, and again at 80% of the cycle, so that an output that
  // changes away from the edge of phy_clk is seen. The late sample follows the measured period.
  localparam realtime SAMPLE_DELAY = 0.3;
  localparam real LATE_FRACTION = 0.8;

  logic [287:0] storage [logic [21:0]];
  logic [287:0] written [logic [21:0]];
  longint last_command [16];
  longint due_cycle [$];
  logic [287:0] due_data [$];
  int read_latency = READ_LATENCY;
  int spread_low = 0;
  int spread_high = 0;
  realtime last_edge = -1.0;
  realtime late_delay = SAMPLE_DELAY;
  longint cycle = 0;
  int violations = 0;
  int reads = 0;
  int writes = 0;
  int refreshes = 0;
  int bank_reads [16] = '{default: 0};
  realtime last_write_time = 0;

  // Refresh schedule
  bit refresh_anchored = 0;
  bit refresh_enabled = 0;
  longint refresh_anchor = 0;
  longint refresh_count = 0;
  longint refresh_enable_cycle = 0;
  int refresh_next_bank = 0;
  longint refresh_worst_late = 0;
  longint refresh_worst_early = 0;
  longint refresh_checked = 0;

  initial begin
    rddata_valid = 0;
    rddata = '0;
    foreach (last_command[b]) last_command[b] = -1000;
  end

  // Report a violation at the pins
  function automatic void violation(string message);
    violations++;
    $display("ERROR %0t dram %0d cycle %0d: %s", $realtime, CHANNEL, cycle, message);
  endfunction

  // Change the read latency while no read is pending
  function automatic void set_read_latency(int latency);
    if (due_cycle.size() != 0) violation("read latency changed with reads pending");
    read_latency = latency;
    spread_low = 0;
    spread_high = 0;
  endfunction

  // Draw the latency of each read from low to high while no read is pending
  function automatic void set_read_latency_spread(int low, int high);
    if (due_cycle.size() != 0) violation("read latency changed with reads pending");
    spread_low = low;
    spread_high = high;
  endfunction

  // Clear the worst refresh offsets
  function automatic void clear_refresh_figures();
    refresh_worst_late = 0;
    refresh_worst_early = 0;
    refresh_checked = 0;
  endfunction

  // Load an entry into every bank
  function automatic void load(logic [17:0] address, logic [287:0] code);
    for (int b = 0; b < 16; b++) begin
      storage[{4'(b), address}] = code;
      written[{4'(b), address}] = code;
    end
  endfunction

  // Flip one stored bit in one bank, or in every bank for bank 16
  function automatic void flip(int bank, logic [17:0] address, int position);
    for (int b = 0; b < 16; b++) begin
      if (bank == b || bank == 16) begin
        logic [287:0] code = stored(4'(b), address);
        code[position] = !code[position];
        storage[{4'(b), address}] = code;
      end
    end
  endfunction

  // Return what one bank holds at an address
  function automatic logic [287:0] stored(logic [3:0] bank, logic [17:0] address);
    if (storage.exists({bank, address})) return storage[{bank, address}];
    return '0;
  endfunction

  // Check the row cycle of one bank
  function automatic void use_bank(logic [3:0] bank, string kind);
    int limit = (row_cycle < 3) ? 3 : int'(row_cycle);
    if (cycle - last_command[bank] < limit) begin
      violation($sformatf("%s to bank %0d %0d cycles after the last command, row cycle %0d",
                          kind, bank, cycle - last_command[bank], limit));
    end
    last_command[bank] = cycle;
  endfunction

  // Follow the refresh schedule
  function automatic void check_refresh(bit seen, logic [3:0] bank);
    longint interval = longint'(refresh_interval);
    if (!refresh_check) begin
      refresh_enabled = 0;
      refresh_anchored = 0;
      return;
    end
    if (!refresh_enabled) begin
      refresh_enabled = 1;
      refresh_anchored = 0;
      refresh_enable_cycle = cycle;
    end
    if (interval == 0) begin
      if (seen) violation("refresh sent while refresh is stopped");
      return;
    end
    if (seen) begin
      if (!refresh_anchored) begin
        refresh_anchored = 1;
        refresh_anchor = cycle;
        refresh_count = 0;
      end
      else begin
        longint offset;
        refresh_count++;
        offset = cycle - refresh_anchor - refresh_count * interval;
        refresh_checked++;
        if (offset > refresh_worst_late) refresh_worst_late = offset;
        if (-offset > refresh_worst_early) refresh_worst_early = -offset;
        if (int'(bank) != refresh_next_bank) violation($sformatf("refresh of bank %0d, expected bank %0d", bank, refresh_next_bank));
        if (cycle > refresh_anchor + refresh_count * interval + 32) violation($sformatf("refresh %0d cycles late", cycle - refresh_anchor - refresh_count * interval));
        if (cycle < refresh_anchor + refresh_count * interval - 32) violation($sformatf("refresh %0d cycles early", refresh_anchor + refresh_count * interval - cycle));
      end
      refresh_next_bank = (int'(bank) + 1) % 16;
    end
    else if (refresh_anchored && cycle > refresh_anchor + (refresh_count + 1) * interval + 32) begin
      violation("refresh missing");
      refresh_anchored = 0;
      refresh_enable_cycle = cycle;
    end
    else if (!refresh_anchored && cycle > refresh_enable_cycle + interval + 96) begin
      violation("no refresh after the schedule started");
      refresh_enable_cycle = cycle;
    end
  endfunction

  // Serve each cycle
  initial begin
    forever begin
      logic sample_cmd0_valid;
      logic sample_cmd0_write;
      logic [3:0] sample_cmd0_bank;
      logic [17:0] sample_cmd0_addr;
      logic sample_cmd1_valid;
      logic [3:0] sample_cmd1_bank;
      logic [287:0] sample_wrdata;

      @(posedge phy_clk);
      cycle++;
      if (last_edge >= 0) late_delay = LATE_FRACTION * ($realtime - last_edge);
      last_edge = $realtime;
      #(SAMPLE_DELAY);

      // Return read data that is due
      if (due_cycle.size() > 0 && due_cycle[0] == cycle) begin
        void'(due_cycle.pop_front());
        rddata = due_data.pop_front();
        rddata_valid = 1;
      end
      else begin
        rddata_valid = 0;
        for (int i = 0; i < 9; i++) rddata[32*i +: 32] = $urandom;
      end

      sample_cmd0_valid = cmd0_valid;
      sample_cmd0_write = cmd0_write;
      sample_cmd0_bank = cmd0_bank;
      sample_cmd0_addr = cmd0_addr;
      sample_cmd1_valid = cmd1_valid;
      sample_cmd1_bank = cmd1_bank;
      sample_wrdata = wrdata;

      if (check_enable) begin
        // Check the pins for unknown values
        if ($isunknown({cmd0_valid, cmd1_valid})) violation("unknown command valid");
        if (cmd0_valid === 1'b1 && $isunknown({cmd0_write, cmd0_bank, cmd0_addr})) violation("unknown slot 0 command");
        if (cmd0_valid === 1'b1 && cmd0_write === 1'b1 && $isunknown(wrdata)) violation("unknown write data");
        if (cmd1_valid === 1'b1 && $isunknown(cmd1_bank)) violation("unknown refresh bank");

        // Check for commands in reset
        if (quiet && (cmd0_valid === 1'b1 || cmd1_valid === 1'b1)) violation("command sent during reset");
      end

      // Serve slot 0
      if (cmd0_valid === 1'b1) begin
        logic [21:0] key;
        key = {cmd0_bank, cmd0_addr};
        if (check_enable) use_bank(cmd0_bank, cmd0_write ? "write" : "read");
        if (cmd0_write) begin
          writes++;
          last_write_time = $realtime;
          if (check_enable && cmd0_bank != 0) begin
            logic [21:0] below;
            below = {cmd0_bank - 4'd1, cmd0_addr};
            if (!written.exists(below) || written[below] !== wrdata) begin
              violation($sformatf("write to bank %0d of address 0x%05h not preceded by the same write to bank %0d",
                                  cmd0_bank, cmd0_addr, cmd0_bank - 4'd1));
            end
          end
          storage[key] = wrdata;
          written[key] = wrdata;
        end
        else begin
          longint due;
          reads++;
          bank_reads[cmd0_bank]++;

          // Keep drawn latencies in command order
          if (spread_high > 0) begin
            due = cycle + longint'($urandom_range(spread_high, spread_low));
            if (due_cycle.size() > 0 && due <= due_cycle[$]) due = due_cycle[$] + 1;
          end
          else due = cycle + longint'(read_latency);
          due_cycle.push_back(due);
          due_data.push_back(stored(cmd0_bank, cmd0_addr));
        end
      end

      // Serve slot 1
      if (cmd1_valid === 1'b1) begin
        refreshes++;
        if (check_enable) use_bank(cmd1_bank, "refresh");
      end
      if (check_enable) check_refresh(cmd1_valid === 1'b1, cmd1_bank);
      else refresh_enabled = 0;

      // Check that the outputs hold through the cycle
      #(late_delay - SAMPLE_DELAY);
      if (check_enable && !quiet) begin
        if (cmd0_valid !== sample_cmd0_valid || cmd1_valid !== sample_cmd1_valid) violation("command valid changed away from the clock edge");
        if (sample_cmd0_valid === 1'b1 && {cmd0_write, cmd0_bank, cmd0_addr} !== {sample_cmd0_write, sample_cmd0_bank, sample_cmd0_addr}) violation("slot 0 command changed away from the clock edge");
        if (sample_cmd0_valid === 1'b1 && sample_cmd0_write === 1'b1 && wrdata !== sample_wrdata) violation("write data changed away from the clock edge");
        if (sample_cmd1_valid === 1'b1 && cmd1_bank !== sample_cmd1_bank) violation("refresh bank changed away from the clock edge");
      end
    end
  end

endmodule
