// Testbench of the lookup controller
`timescale 1ns / 1ps

module rlc_tb;
  import rlc_ref_model::*;

  localparam int REGISTER_KEY = 1 << 20;
  localparam int RESET_MARGIN = 5;
  localparam int ERROR_LIMIT = 20;

  // Packet and its expected result
  class rlc_packet;
    int serial;
    int lane;
    logic [3:0] opcode;
    logic [15:0] tag;
    logic [19:0] index;
    logic [7:0] address;
    logic [31:0] value;
    logic [255:0] entry;
    logic [63:0] header;
    int channel;
    longint accept_cycle = -1;
    longint last_cycle = -1;
    longint result_cycle = -1;
    bit direct = 0;
    logic [255:0] direct_data;
    logic [3:0] direct_status;
    bit direct_either = 0;
    bit probe = 0;
    bit probe_eligible = 0;
    rlc_packet update;

    function int flit_count();
      return (opcode == OPCODE_UPDATE) ? 5 : 1;
    endfunction

    function logic [63:0] flit(int k);
      if (k == 0) return header;
      return entry[64*(k-1) +: 64];
    endfunction

    static int serials [2];

    // Build a packet with random content in the fields its opcode ignores
    static function rlc_packet create(int lane, logic [3:0] opcode, logic [19:0] index, logic [7:0] address,
                                      logic [31:0] value);
      rlc_packet packet = new();
      packet.serial = serials[lane]++;
      packet.lane = lane;
      packet.opcode = opcode;
      packet.tag = 16'($urandom);
      packet.index = index;
      packet.address = address;
      packet.value = value;
      packet.channel = -1;
      for (int i = 0; i < 8; i++) packet.entry[32*i +: 32] = $urandom;
      packet.entry[31:0] = 32'(packet.serial);
      packet.entry[32] = 1'(lane);
      packet.entry[63:44] = index;
      packet.header = {$urandom, $urandom};
      packet.header[63:60] = opcode;
      packet.header[59:44] = packet.tag;
      packet.header[43:40] = 4'd0;
      case (opcode)
        OPCODE_LOOKUP, OPCODE_UPDATE: begin
          packet.header[19:0] = index;
          packet.channel = int'(index[1:0]);
        end
        OPCODE_CONFIG_WRITE, OPCODE_CONFIG_READ: begin
          packet.header[39:32] = address;
          if (opcode == OPCODE_CONFIG_WRITE) packet.header[31:0] = value;
          if (address[7:6] == 2'b10) packet.channel = int'(address[5:4]);
        end
        default: ;
      endcase
      return packet;
    endfunction

    function bit is_bad();
      if (opcode == OPCODE_CONFIG_WRITE) return register_access(address) != REGISTER_READ_WRITE;
      if (opcode == OPCODE_CONFIG_READ) return register_access(address) == REGISTER_UNMAPPED;
      return opcode != OPCODE_LOOKUP && opcode != OPCODE_UPDATE;
    endfunction
  endclass

  // Clocks and resets
  realtime core_period = 0.9;
  realtime phy_period [4] = '{default: 1.876};
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic [3:0] phy_clk = '0;
  logic [3:0] phy_rst_n = '0;

  // Request and result lanes
  logic req_valid [2];
  logic req_ready [2];
  logic [63:0] req_data [2];
  logic res_valid [2];
  logic res_ready [2];
  logic [255:0] res_data [2];
  logic [15:0] res_tag [2];
  logic [3:0] res_status [2];

  // Channel ports
  logic dfi_cmd0_valid [4];
  logic dfi_cmd0_write [4];
  logic [3:0] dfi_cmd0_bank [4];
  logic [17:0] dfi_cmd0_addr [4];
  logic dfi_cmd1_valid [4];
  logic [3:0] dfi_cmd1_bank [4];
  logic [287:0] dfi_wrdata [4];
  logic dfi_rddata_valid [4];
  logic [287:0] dfi_rddata [4];
  logic [35:0] scan_out;

  // Model controls
  logic checks_on = 0;
  logic [3:0] quiet = '0;
  logic [3:0] row_cycle [4];
  logic [3:0] refresh_check = '0;
  logic [15:0] refresh_interval [4];

  rlc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .phy_clk0(phy_clk[0]),
    .phy_clk1(phy_clk[1]),
    .phy_clk2(phy_clk[2]),
    .phy_clk3(phy_clk[3]),
    .phy_rst_n0(phy_rst_n[0]),
    .phy_rst_n1(phy_rst_n[1]),
    .phy_rst_n2(phy_rst_n[2]),
    .phy_rst_n3(phy_rst_n[3]),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_data(req_data[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_data(req_data[1]),
    .res0_valid(res_valid[0]),
    .res0_ready(res_ready[0]),
    .res0_data(res_data[0]),
    .res0_tag(res_tag[0]),
    .res0_status(res_status[0]),
    .res1_valid(res_valid[1]),
    .res1_ready(res_ready[1]),
    .res1_data(res_data[1]),
    .res1_tag(res_tag[1]),
    .res1_status(res_status[1]),
    .dfi0_cmd0_valid(dfi_cmd0_valid[0]),
    .dfi0_cmd0_write(dfi_cmd0_write[0]),
    .dfi0_cmd0_bank(dfi_cmd0_bank[0]),
    .dfi0_cmd0_addr(dfi_cmd0_addr[0]),
    .dfi0_cmd1_valid(dfi_cmd1_valid[0]),
    .dfi0_cmd1_bank(dfi_cmd1_bank[0]),
    .dfi0_wrdata(dfi_wrdata[0]),
    .dfi0_rddata_valid(dfi_rddata_valid[0]),
    .dfi0_rddata(dfi_rddata[0]),
    .dfi1_cmd0_valid(dfi_cmd0_valid[1]),
    .dfi1_cmd0_write(dfi_cmd0_write[1]),
    .dfi1_cmd0_bank(dfi_cmd0_bank[1]),
    .dfi1_cmd0_addr(dfi_cmd0_addr[1]),
    .dfi1_cmd1_valid(dfi_cmd1_valid[1]),
    .dfi1_cmd1_bank(dfi_cmd1_bank[1]),
    .dfi1_wrdata(dfi_wrdata[1]),
    .dfi1_rddata_valid(dfi_rddata_valid[1]),
    .dfi1_rddata(dfi_rddata[1]),
    .dfi2_cmd0_valid(dfi_cmd0_valid[2]),
    .dfi2_cmd0_write(dfi_cmd0_write[2]),
    .dfi2_cmd0_bank(dfi_cmd0_bank[2]),
    .dfi2_cmd0_addr(dfi_cmd0_addr[2]),
    .dfi2_cmd1_valid(dfi_cmd1_valid[2]),
    .dfi2_cmd1_bank(dfi_cmd1_bank[2]),
    .dfi2_wrdata(dfi_wrdata[2]),
    .dfi2_rddata_valid(dfi_rddata_valid[2]),
    .dfi2_rddata(dfi_rddata[2]),
    .dfi3_cmd0_valid(dfi_cmd0_valid[3]),
    .dfi3_cmd0_write(dfi_cmd0_write[3]),
    .dfi3_cmd0_bank(dfi_cmd0_bank[3]),
    .dfi3_cmd0_addr(dfi_cmd0_addr[3]),
    .dfi3_cmd1_valid(dfi_cmd1_valid[3]),
    .dfi3_cmd1_bank(dfi_cmd1_bank[3]),
    .dfi3_wrdata(dfi_wrdata[3]),
    .dfi3_rddata_valid(dfi_rddata_valid[3]),
    .dfi3_rddata(dfi_rddata[3]),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  rlc_rldram_model #(.CHANNEL(0)) dram0 (
    .phy_clk(phy_clk[0]),
    .cmd0_valid(dfi_cmd0_valid[0]),
    .cmd0_write(dfi_cmd0_write[0]),
    .cmd0_bank(dfi_cmd0_bank[0]),
    .cmd0_addr(dfi_cmd0_addr[0]),
    .cmd1_valid(dfi_cmd1_valid[0]),
    .cmd1_bank(dfi_cmd1_bank[0]),
    .wrdata(dfi_wrdata[0]),
    .rddata_valid(dfi_rddata_valid[0]),
    .rddata(dfi_rddata[0]),
    .check_enable(checks_on),
    .quiet(quiet[0]),
    .row_cycle(row_cycle[0]),
    .refresh_check(refresh_check[0]),
    .refresh_interval(refresh_interval[0])
  );

  rlc_rldram_model #(.CHANNEL(1)) dram1 (
    .phy_clk(phy_clk[1]),
    .cmd0_valid(dfi_cmd0_valid[1]),
    .cmd0_write(dfi_cmd0_write[1]),
    .cmd0_bank(dfi_cmd0_bank[1]),
    .cmd0_addr(dfi_cmd0_addr[1]),
    .cmd1_valid(dfi_cmd1_valid[1]),
    .cmd1_bank(dfi_cmd1_bank[1]),
    .wrdata(dfi_wrdata[1]),
    .rddata_valid(dfi_rddata_valid[1]),
    .rddata(dfi_rddata[1]),
    .check_enable(checks_on),
    .quiet(quiet[1]),
    .row_cycle(row_cycle[1]),
    .refresh_check(refresh_check[1]),
    .refresh_interval(refresh_interval[1])
  );

  rlc_rldram_model #(.CHANNEL(2)) dram2 (
    .phy_clk(phy_clk[2]),
    .cmd0_valid(dfi_cmd0_valid[2]),
    .cmd0_write(dfi_cmd0_write[2]),
    .cmd0_bank(dfi_cmd0_bank[2]),
    .cmd0_addr(dfi_cmd0_addr[2]),
    .cmd1_valid(dfi_cmd1_valid[2]),
    .cmd1_bank(dfi_cmd1_bank[2]),
    .wrdata(dfi_wrdata[2]),
    .rddata_valid(dfi_rddata_valid[2]),
    .rddata(dfi_rddata[2]),
    .check_enable(checks_on),
    .quiet(quiet[2]),
    .row_cycle(row_cycle[2]),
    .refresh_check(refresh_check[2]),
    .refresh_interval(refresh_interval[2])
  );

  rlc_rldram_model #(.CHANNEL(3)) dram3 (
    .phy_clk(phy_clk[3]),
    .cmd0_valid(dfi_cmd0_valid[3]),
    .cmd0_write(dfi_cmd0_write[3]),
    .cmd0_bank(dfi_cmd0_bank[3]),
    .cmd0_addr(dfi_cmd0_addr[3]),
    .cmd1_valid(dfi_cmd1_valid[3]),
    .cmd1_bank(dfi_cmd1_bank[3]),
    .wrdata(dfi_wrdata[3]),
    .rddata_valid(dfi_rddata_valid[3]),
    .rddata(dfi_rddata[3]),
    .check_enable(checks_on),
    .quiet(quiet[3]),
    .row_cycle(row_cycle[3]),
    .refresh_check(refresh_check[3]),
    .refresh_interval(refresh_interval[3])
  );

  // Run state
  string test_name = "mixed";
  int drain_cycles = 3100;
  int seed = 1;
  longint cycle = 0;
  int errors = 0;
  bit finished = 0;
  rlc_version_table versions = new();

  // Lane state
  rlc_packet pending [2][$];
  rlc_packet outstanding [2][$];
  rlc_packet current [2];
  int flit_index [2];
  bit auto_on [2];
  int idle_percent [2];
  int ready_percent [2];
  longint ready_low_cycle [2];
  longint results [2];
  longint last_result_cycle [2];
  int max_outstanding [2];
  logic ready_before [2];
  logic next_valid [2];
  bit result_held [2];
  logic [255:0] held_data [2];
  logic [15:0] held_tag [2];
  logic [3:0] held_status [2];

  // Traffic mix
  int mix_lookup [2];
  int mix_update [2];
  int mix_config_write [2];
  int mix_config_read [2];
  logic [3:0] channel_mask [2];
  int hot_percent = 30;
  int preload_percent = 30;
  int hot_count = 4;
  bit timing_writes = 0;
  bit refresh_writes = 0;
  bit register_stream [2] = '{default: 0};

  // Table content
  logic [17:0] preload_address [4][$];
  logic [255:0] preload_data [int];
  bit ever_written [int];
  bit reserved [int];

  // Counters seen at the result lanes
  longint bad_accept [$];
  longint bad_result [$];
  longint corrected_result [4][$];
  longint uncorrectable_result [4][$];

  // Channel register tracking
  int timing_certain [4];
  int timing_value [4][$];
  int timing_lane [4][$];
  longint timing_accept [4][$];
  realtime timing_reached [4][$];
  int refresh_certain [4];
  int refresh_value [4][$];
  int refresh_lane [4][$];
  longint refresh_accept [4][$];
  realtime refresh_reached [4][$];
  realtime refresh_hold [4];

  // Reset tracking
  longint phy_reset_start [4][$];
  longint phy_reset_end [4][$];
  longint core_reset_cycle = -1;
  bit core_reset_flushed = 1;
  int low_count [4] = '{default: 0};

  // Last bank written for each update, by channel, lane and serial
  int written_bank [4][logic [32:0]];

  // Cycles of the writes to bank 15, by channel and lane, and of the last write of each channel
  longint walk_end_cycle [4][2][$];
  longint last_write_cycle [4] = '{default: -1};

  // Updates of the last reset credit round, by channel and lane
  rlc_packet reset_updates [4][2][$];

  // Lookups lost to PHY resets
  int lost_lookups = 0;

  // Latency figures
  int probes_checked = 0;
  int probes_skipped = 0;
  int probe_worst = 0;
  int probes_late = 0;
  int group_checked = 0;
  int group_worst = 0;
  int group_late = 0;

  // Report a failed check
  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) stop_failed();
  endfunction

  // End the run at once
  function automatic void stop_failed();
    if (finished) return;
    finished = 1;
    $display("%0d errors, stopping", errors + dram_violations());
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic int dram_violations();
    return dram0.violations + dram1.violations + dram2.violations + dram3.violations;
  endfunction

  // Access the DRAM model of a channel
  function automatic logic [287:0] dram_stored(int channel, int bank, logic [17:0] address);
    case (channel)
      0: return dram0.stored(4'(bank), address);
      1: return dram1.stored(4'(bank), address);
      2: return dram2.stored(4'(bank), address);
      default: return dram3.stored(4'(bank), address);
    endcase
  endfunction

  function automatic void dram_load(int channel, logic [17:0] address, logic [287:0] code);
    case (channel)
      0: dram0.load(address, code);
      1: dram1.load(address, code);
      2: dram2.load(address, code);
      default: dram3.load(address, code);
    endcase
  endfunction

  function automatic void dram_flip(int channel, int bank, logic [17:0] address, int position);
    case (channel)
      0: dram0.flip(bank, address, position);
      1: dram1.flip(bank, address, position);
      2: dram2.flip(bank, address, position);
      default: dram3.flip(bank, address, position);
    endcase
  endfunction

  function automatic void dram_latency(int channel, int latency);
    case (channel)
      0: dram0.set_read_latency(latency);
      1: dram1.set_read_latency(latency);
      2: dram2.set_read_latency(latency);
      default: dram3.set_read_latency(latency);
    endcase
  endfunction

  function automatic void dram_latency_spread(int channel, int low, int high);
    case (channel)
      0: dram0.set_read_latency_spread(low, high);
      1: dram1.set_read_latency_spread(low, high);
      2: dram2.set_read_latency_spread(low, high);
      default: dram3.set_read_latency_spread(low, high);
    endcase
  endfunction

  function automatic void dram_clear_refresh(int channel);
    case (channel)
      0: dram0.clear_refresh_figures();
      1: dram1.clear_refresh_figures();
      2: dram2.clear_refresh_figures();
      default: dram3.clear_refresh_figures();
    endcase
  endfunction

  // Worst lateness, worst earliness and count of the refreshes checked since the last clear
  function automatic void dram_refresh_figures(int channel, output longint late, output longint early, output longint count);
    case (channel)
      0: begin late = dram0.refresh_worst_late; early = dram0.refresh_worst_early; count = dram0.refresh_checked; end
      1: begin late = dram1.refresh_worst_late; early = dram1.refresh_worst_early; count = dram1.refresh_checked; end
      2: begin late = dram2.refresh_worst_late; early = dram2.refresh_worst_early; count = dram2.refresh_checked; end
      default: begin late = dram3.refresh_worst_late; early = dram3.refresh_worst_early; count = dram3.refresh_checked; end
    endcase
  endfunction

  function automatic int dram_bank_reads(int channel, int bank);
    case (channel)
      0: return dram0.bank_reads[bank];
      1: return dram1.bank_reads[bank];
      2: return dram2.bank_reads[bank];
      default: return dram3.bank_reads[bank];
    endcase
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = !core_clk;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : phy_clocks
    initial begin
      #(0.137 + 0.419 * c);
      forever begin
        phy_clk[c] = 1;
        #(phy_period[c] / 2.0);
        phy_clk[c] = 0;
        #(phy_period[c] / 2.0);
      end
    end

    // Tell the model when the channel is deep in reset
    always @(posedge phy_clk[c]) begin
      if (!core_rst_n || !phy_rst_n[c]) low_count[c] <= low_count[c] + 1;
      else low_count[c] <= 0;
      quiet[c] <= (!core_rst_n || !phy_rst_n[c]) && low_count[c] >= 4;
    end

    // Note how far the writes of each update have come, by the serial and lane that its data carries
    always @(negedge phy_clk[c]) begin
      if (dfi_cmd0_valid[c] === 1'b1 && dfi_cmd0_write[c] === 1'b1) begin
        written_bank[c][{dfi_wrdata[c][32], dfi_wrdata[c][31:0]}] = int'(dfi_cmd0_bank[c]);
        last_write_cycle[c] = cycle;
        if (dfi_cmd0_bank[c] == 4'd15) walk_end_cycle[c][int'(dfi_wrdata[c][32])].push_back(cycle);
      end
    end
  end

  // Table keys
  function automatic int register_key(logic [7:0] address);
    return REGISTER_KEY + int'(address);
  endfunction

  // Set the initial content of every key
  function automatic void seed_versions();
    versions.clear();
    foreach (preload_data[key]) versions.set_initial(key, preload_data[key]);
    for (int address = 0; address < 256; address++) begin
      if (register_access(8'(address)) == REGISTER_READ_WRITE)
        versions.set_initial(register_key(8'(address)), 256'(register_reset_value(8'(address))));
    end
  endfunction

  // Preload entries straight into the DRAM
  function automatic void preload(int per_channel);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < per_channel; k++) begin
        logic [17:0] address = 18'($urandom) & 18'h2FFFF;
        logic [255:0] data;
        int key = int'({address, 2'(c)});
        if (preload_data.exists(key)) continue;
        for (int i = 0; i < 8; i++) data[32*i +: 32] = $urandom;
        preload_data[key] = data;
        preload_address[c].push_back(address);
        dram_load(c, address, rlc_ecc::encode(data));
      end
    end
  endfunction

  // Keep directed addresses apart from random ones, which have bit 16 clear
  function automatic logic [17:0] hot_address(int k);
    return 18'h10000 + 18'(1000 + 4099 * k);
  endfunction

  // Pick an index of one of the allowed channels
  function automatic logic [19:0] pick_index(int lane);
    int c;
    int roll = $urandom_range(99);
    logic [17:0] address;
    do c = $urandom_range(3); while (!channel_mask[lane][c]);
    if (roll < hot_percent) address = hot_address($urandom_range(hot_count - 1));
    else if (roll < hot_percent + preload_percent && preload_address[c].size() > 0)
      address = preload_address[c][$urandom_range(preload_address[c].size() - 1)];
    else address = 18'($urandom) & 18'h2FFFF;
    return {address, 2'(c)};
  endfunction

  // Build a packet
  function automatic rlc_packet make_packet(int lane, logic [3:0] opcode, logic [19:0] index, logic [7:0] address,
                                            logic [31:0] value);
    return rlc_packet::create(lane, opcode, index, address, value);
  endfunction

  function automatic rlc_packet lookup(int lane, logic [19:0] index);
    return make_packet(lane, OPCODE_LOOKUP, index, 8'd0, 32'd0);
  endfunction

  function automatic rlc_packet update(int lane, logic [19:0] index);
    return make_packet(lane, OPCODE_UPDATE, index, 8'd0, 32'd0);
  endfunction

  function automatic rlc_packet config_write(int lane, logic [7:0] address, logic [31:0] value);
    return make_packet(lane, OPCODE_CONFIG_WRITE, 20'd0, address, value);
  endfunction

  function automatic rlc_packet config_read(int lane, logic [7:0] address);
    return make_packet(lane, OPCODE_CONFIG_READ, 20'd0, address, 32'd0);
  endfunction

  // Pick an address that maps to no register
  function automatic logic [7:0] unmapped_address();
    logic [7:0] address;
    do address = 8'($urandom); while (register_access(address) != REGISTER_UNMAPPED);
    return address;
  endfunction

  // Generate the next packet of a lane from its mix
  function automatic rlc_packet random_packet(int lane);
    int roll = $urandom_range(99);
    int c;
    if (register_stream[lane]) begin
      do c = $urandom_range(3); while (!channel_mask[lane][c]);
      return config_read(lane, channel_register(c, 4'($urandom_range(3))));
    end
    if (roll < mix_lookup[lane]) return lookup(lane, pick_index(lane));
    roll -= mix_lookup[lane];
    if (roll < mix_update[lane]) return update(lane, pick_index(lane));
    roll -= mix_update[lane];
    do c = $urandom_range(3); while (!channel_mask[lane][c]);
    if (roll < mix_config_write[lane]) begin
      int kind = $urandom_range(9);
      if (kind < 3) return config_write(lane, REG_SCRATCH, $urandom);
      if (kind < 5 && timing_writes && c % 2 == lane) return config_write(lane, channel_register(c, REG_TIMING), 32'($urandom_range(15, 3)));
      if (kind < 6 && refresh_writes && c % 2 == lane) return config_write(lane, channel_register(c, REG_REFRESH), 32'($urandom_range(2000, 120)));
      if (kind < 8) begin
        logic [7:0] read_only [4] = '{REG_ID, REG_BAD_REQUESTS, channel_register(c, REG_ECC_CORRECTED), channel_register(c, REG_ECC_UNCORRECTABLE)};
        return config_write(lane, read_only[$urandom_range(3)], $urandom);
      end
      return config_write(lane, unmapped_address(), $urandom);
    end
    roll -= mix_config_write[lane];
    if (roll < mix_config_read[lane]) begin
      int kind = $urandom_range(9);
      if (kind < 3) return config_read(lane, 8'($urandom_range(2)));
      if (kind < 8) return config_read(lane, channel_register(c, 4'($urandom_range(3))));
      return config_read(lane, unmapped_address());
    end
    begin
      logic [3:0] opcode;
      do opcode = 4'($urandom); while (opcode >= 1 && opcode <= 4);
      return make_packet(lane, opcode, 20'($urandom), 8'($urandom), $urandom);
    end
  endfunction

  // Set the percentages of a lane's mix, the rest being bad opcodes
  function automatic void set_mix(int lane, int lookups, int updates, int writes, int reads);
    mix_lookup[lane] = lookups;
    mix_update[lane] = updates;
    mix_config_write[lane] = writes;
    mix_config_read[lane] = reads;
  endfunction

  // Record a header the block accepted
  function automatic void header_accepted(rlc_packet packet);
    int lane = packet.lane;
    packet.accept_cycle = cycle;
    if (packet.probe) begin
      bit older_lookup = 0;
      for (int i = 0; i < outstanding[lane].size(); i++) if (outstanding[lane][i].opcode == OPCODE_LOOKUP) older_lookup = 1;
      packet.probe_eligible = !older_lookup && packet.update.last_cycle >= 0 && cycle - packet.update.last_cycle <= 20;
    end
    if (packet.is_bad()) begin
      bad_accept.push_back(cycle);
      bad_result.push_back(-1);
    end
    if (packet.opcode == OPCODE_UPDATE) begin
      void'(versions.add_write(int'(packet.index), lane, cycle, packet.entry));
      ever_written[int'(packet.index)] = 1;
    end
    if (packet.opcode == OPCODE_CONFIG_WRITE && !packet.is_bad()) begin
      void'(versions.add_write(register_key(packet.address), lane, cycle, 256'(packet.value)));
      if (packet.channel >= 0 && packet.address[3:0] == REG_TIMING) begin
        timing_value[packet.channel].push_back(int'(packet.value[3:0]));
        timing_lane[packet.channel].push_back(lane);
        timing_accept[packet.channel].push_back(cycle);
        timing_reached[packet.channel].push_back(-1.0);
      end
      if (packet.channel >= 0 && packet.address[3:0] == REG_REFRESH) begin
        refresh_value[packet.channel].push_back(int'(packet.value[15:0]));
        refresh_lane[packet.channel].push_back(lane);
        refresh_accept[packet.channel].push_back(cycle);
        refresh_reached[packet.channel].push_back(-1.0);
      end
    end
    outstanding[lane].push_back(packet);
    if (outstanding[lane].size() > max_outstanding[lane]) max_outstanding[lane] = outstanding[lane].size();
    if (outstanding[lane].size() > 128) fail($sformatf("lane %0d accepted a packet with 128 outstanding", lane));
  endfunction

  // Mark channel writes reached by a later read of the same lane
  function automatic void mark_reached(rlc_packet packet);
    int c = packet.channel;
    for (int i = 0; i < timing_value[c].size(); i++) begin
      if (timing_lane[c][i] == packet.lane && timing_accept[c][i] < packet.accept_cycle && timing_reached[c][i] < 0)
        timing_reached[c][i] = $realtime;
    end
    for (int i = 0; i < refresh_value[c].size(); i++) begin
      if (refresh_lane[c][i] == packet.lane && refresh_accept[c][i] < packet.accept_cycle && refresh_reached[c][i] < 0)
        refresh_reached[c][i] = $realtime;
    end
  endfunction

  // Whether a lookup may have been lost to a PHY reset
  function automatic bit channel_reset_allowed(rlc_packet packet);
    int c = packet.channel;
    for (int i = 0; i < phy_reset_start[c].size(); i++) begin
      if (phy_reset_start[c][i] <= cycle && phy_reset_end[c][i] + 40 >= packet.accept_cycle) return 1;
    end
    return 0;
  endfunction

  // Count results in a window
  function automatic int count_before(ref longint list [$], input longint limit);
    int count = 0;
    foreach (list[i]) if (list[i] >= 0 && list[i] < limit) count++;
    return count;
  endfunction

  // Check a configuration read value
  function automatic void check_register(rlc_packet packet, logic [31:0] value);
    string reason;
    logic [7:0] address = packet.address;
    if (address == REG_ID) begin
      if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h", value));
    end
    else if (address == REG_BAD_REQUESTS) begin
      int low = count_before(bad_result, packet.accept_cycle);
      int high = count_before(bad_accept, cycle);
      if (value < low || value > high) fail($sformatf("BAD_REQUESTS reads %0d, expected %0d to %0d", value, low, high));
    end
    else if (address[3:0] == REG_ECC_CORRECTED || address[3:0] == REG_ECC_UNCORRECTABLE) begin
      int c = packet.channel;
      int low;
      int high;
      int open = 0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int i = 0; i < outstanding[lane].size(); i++) if (outstanding[lane][i].opcode == OPCODE_LOOKUP && outstanding[lane][i].channel == c) open++;
      end
      if (address[3:0] == REG_ECC_CORRECTED) begin
        low = count_before(corrected_result[c], packet.accept_cycle);
        high = count_before(corrected_result[c], cycle + 1) + open;
      end
      else begin
        low = count_before(uncorrectable_result[c], packet.accept_cycle);
        high = count_before(uncorrectable_result[c], cycle + 1) + open;
      end
      if (value < low || value > high) fail($sformatf("register 0x%02h reads %0d, expected %0d to %0d", address, value, low, high));
    end
    else if (!versions.observe(register_key(address), packet.lane, packet.accept_cycle, cycle, 256'(value), reason)) begin
      fail($sformatf("register 0x%02h reads 0x%08h on lane %0d: %s", address, value, packet.lane, reason));
    end
  endfunction

  // Check a lookup result
  function automatic void check_lookup(rlc_packet packet, logic [255:0] data, logic [3:0] status);
    string reason;
    int c = packet.channel;
    if (status[STATUS_CORRECTED]) corrected_result[c].push_back(cycle);
    if (status[STATUS_UNCORRECTABLE]) uncorrectable_result[c].push_back(cycle);
    if (status[STATUS_CHANNEL_RESET]) begin
      lost_lookups++;
      if (!channel_reset_allowed(packet)) fail($sformatf("lookup of 0x%05h returns channel reset with no reset", packet.index));
      if (status != 4'b0100 || data !== '0) fail($sformatf("lookup lost to reset returns status %b data %h", status, data));
      return;
    end
    if (packet.direct) begin
      if (data !== packet.direct_data) fail($sformatf("lookup of 0x%05h returns %h, expected %h", packet.index, data, packet.direct_data));
      if (status !== packet.direct_status && !(packet.direct_either && status === 4'b0000))
        fail($sformatf("lookup of 0x%05h returns status %b, expected %b", packet.index, status, packet.direct_status));
      return;
    end
    if (status !== 4'b0000) fail($sformatf("lookup of 0x%05h returns status %b", packet.index, status));
    if (!versions.observe(int'(packet.index), packet.lane, packet.accept_cycle, cycle, data, reason))
      fail($sformatf("lookup of 0x%05h on lane %0d accepted in cycle %0d returns %h: %s", packet.index, packet.lane,
                     packet.accept_cycle, data, reason));
  endfunction

  // Check one result against its packet
  function automatic void check_result(rlc_packet packet, logic [255:0] data, logic [15:0] tag, logic [3:0] status);
    if (tag !== packet.tag) begin
      fail($sformatf("lane %0d result tag 0x%04h, expected 0x%04h (packet %0d, opcode %0d)", packet.lane, tag, packet.tag,
                     packet.serial, packet.opcode));
      return;
    end
    if (packet.is_bad()) begin
      foreach (bad_accept[i]) if (bad_accept[i] == packet.accept_cycle && bad_result[i] < 0) begin
        bad_result[i] = cycle;
        break;
      end
      if (status !== 4'b1000 || data !== '0) fail($sformatf("bad request returns status %b data %h", status, data));
      return;
    end
    case (packet.opcode)
      OPCODE_UPDATE, OPCODE_CONFIG_WRITE: begin
        if (status !== 4'b0000 || data !== '0) fail($sformatf("write (opcode %0d) returns status %b data %h", packet.opcode, status, data));
      end
      OPCODE_CONFIG_READ: begin
        if (status !== 4'b0000 || data[255:32] !== '0) fail($sformatf("read of 0x%02h returns status %b data %h", packet.address, status, data));
        else check_register(packet, data[31:0]);
        if (packet.channel >= 0) mark_reached(packet);
      end
      default: begin
        check_lookup(packet, data, status);
        if (packet.probe) begin
          int latency = int'(cycle - packet.accept_cycle);
          if (packet.probe_eligible && ready_low_cycle[packet.lane] < packet.accept_cycle) begin
            probes_checked++;
            group_checked++;
            if (latency > probe_worst) probe_worst = latency;
            if (latency > group_worst) group_worst = latency;
            if (latency > 12) begin
              probes_late++;
              group_late++;
              if (group_late <= 8)
                $display("shadow: late hit of 0x%05h on lane %0d valid %0d cycles after its accept in cycle %0d, its update's last flit in cycle %0d",
                         packet.index, packet.lane, latency, packet.accept_cycle, packet.update.last_cycle);
            end
          end
          else probes_skipped++;
        end
      end
    endcase
  endfunction

  // Drive the lanes for the coming edge
  function automatic void drive_lane(int lane);
    res_ready[lane] = ($urandom_range(99) < ready_percent[lane]);
    if (!res_ready[lane]) ready_low_cycle[lane] = cycle;
    if (current[lane] == null && pending[lane].size() == 0 && auto_on[lane]) pending[lane].push_back(random_packet(lane));
    if (current[lane] == null && pending[lane].size() > 0) begin
      current[lane] = pending[lane].pop_front();
      flit_index[lane] = 0;
    end
    req_valid[lane] = 0;
    if (current[lane] != null && $urandom_range(99) >= idle_percent[lane]) begin
      next_valid[lane] = 1;
      req_data[lane] = current[lane].flit(flit_index[lane]);
    end
    else begin
      next_valid[lane] = 0;
      req_data[lane] = {$urandom, $urandom};
    end
  endfunction

  // Sample the lanes before the coming edge
  function automatic void sample_lane(int lane);
    bit deep_reset = !core_rst_n && core_reset_cycle >= 0 && cycle - core_reset_cycle >= RESET_MARGIN;
    if (checks_on && $isunknown(req_ready[lane])) fail($sformatf("req%0d_ready unknown", lane));
    if (checks_on && $isunknown(res_valid[lane])) fail($sformatf("res%0d_valid unknown", lane));
    if (deep_reset && req_ready[lane] === 1'b1) fail($sformatf("req%0d_ready high in reset", lane));
    if (deep_reset && res_valid[lane] === 1'b1) fail($sformatf("res%0d_valid high in reset", lane));

    // Results
    if (!core_rst_n) result_held[lane] = 0;
    if (result_held[lane]) begin
      if (res_valid[lane] !== 1'b1) fail($sformatf("res%0d_valid fell before the transfer", lane));
      else if (res_data[lane] !== held_data[lane] || res_tag[lane] !== held_tag[lane] || res_status[lane] !== held_status[lane])
        fail($sformatf("res%0d result changed while waiting for ready", lane));
    end
    result_held[lane] = 0;
    if (res_valid[lane] === 1'b1 && checks_on) begin
      if ($isunknown({res_data[lane], res_tag[lane], res_status[lane]})) fail($sformatf("res%0d result unknown while valid", lane));
      if (res_ready[lane]) begin
        if (outstanding[lane].size() == 0) fail($sformatf("lane %0d returns a result with nothing outstanding", lane));
        else begin
          rlc_packet done = outstanding[lane].pop_front();
          done.result_cycle = cycle;
          check_result(done, res_data[lane], res_tag[lane], res_status[lane]);
        end
        results[lane]++;
        last_result_cycle[lane] = cycle;
      end
      else begin
        result_held[lane] = 1;
        held_data[lane] = res_data[lane];
        held_tag[lane] = res_tag[lane];
        held_status[lane] = res_status[lane];
      end
    end

    // Take requests after results, so that a result and a header in one cycle count as they leave and arrive
    if (req_valid[lane] && req_ready[lane] === 1'b1) begin
      rlc_packet packet = current[lane];
      if (flit_index[lane] == 0) header_accepted(packet);
      flit_index[lane]++;
      if (flit_index[lane] == packet.flit_count()) begin
        packet.last_cycle = cycle;
        current[lane] = null;
      end
    end
  endfunction

  // Drop everything that a core reset loses
  function automatic void core_reset_flush();
    int keys [$];
    for (int lane = 0; lane < 2; lane++) begin
      auto_on[lane] = 0;
      outstanding[lane].delete();
      pending[lane].delete();
      current[lane] = null;
      result_held[lane] = 0;
    end
    seed_versions();
    foreach (ever_written[key]) versions.set_unknown(key);
    bad_accept.delete();
    bad_result.delete();
    for (int c = 0; c < 4; c++) begin
      corrected_result[c].delete();
      uncorrectable_result[c].delete();
      refresh_value[c].delete();
      refresh_lane[c].delete();
      refresh_accept[c].delete();
      refresh_reached[c].delete();
      refresh_certain[c] = int'(REFRESH_RESET);
      timing_value[c].delete();
      timing_lane[c].delete();
      timing_accept[c].delete();
      timing_reached[c].delete();
      if (timing_certain[c] > int'(TIMING_RESET)) timing_certain[c] = int'(TIMING_RESET);
    end
    core_reset_flushed = 1;
  endfunction

  // Apply channel register writes to the DRAM checks
  function automatic void update_channel_checks();
    for (int c = 0; c < 4; c++) begin
      int floor;
      while (timing_value[c].size() > 0 && timing_reached[c][0] >= 0 && $realtime >= timing_reached[c][0] + 30 * phy_period[c]) begin
        timing_certain[c] = timing_value[c].pop_front();
        void'(timing_lane[c].pop_front());
        void'(timing_accept[c].pop_front());
        void'(timing_reached[c].pop_front());
      end
      floor = timing_certain[c];
      for (int i = 0; i < timing_value[c].size(); i++) if (timing_value[c][i] < floor) floor = timing_value[c][i];
      row_cycle[c] = 4'(floor);

      while (refresh_value[c].size() > 0 && refresh_reached[c][0] >= 0 && $realtime >= refresh_reached[c][0] + 30 * phy_period[c]) begin
        refresh_certain[c] = refresh_value[c].pop_front();
        void'(refresh_lane[c].pop_front());
        void'(refresh_accept[c].pop_front());
        void'(refresh_reached[c].pop_front());
      end
      refresh_interval[c] = 16'(refresh_certain[c]);
      refresh_check[c] = checks_on && core_rst_n && phy_rst_n[c] && $realtime > refresh_hold[c] && refresh_value[c].size() == 0;
    end
  endfunction

  // Run the lanes every cycle
  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      req_valid[lane] = 0;
      req_data[lane] = '0;
      res_ready[lane] = 0;
      ready_percent[lane] = 100;
      idle_percent[lane] = 0;
      channel_mask[lane] = 4'hF;
      ready_low_cycle[lane] = 0;
      set_mix(lane, 100, 0, 0, 0);
    end
    for (int c = 0; c < 4; c++) begin
      timing_certain[c] = int'(TIMING_RESET);
      refresh_certain[c] = int'(REFRESH_RESET);
      refresh_hold[c] = 0;
      row_cycle[c] = 4'(TIMING_RESET);
      refresh_interval[c] = 16'(REFRESH_RESET);
    end
    forever begin
      @(posedge core_clk);
      #(core_period * 0.25);
      cycle++;
      if (!core_rst_n && !core_reset_flushed && cycle - core_reset_cycle >= RESET_MARGIN) core_reset_flush();
      for (int lane = 0; lane < 2; lane++) drive_lane(lane);
      #(0.01);
      for (int lane = 0; lane < 2; lane++) begin
        ready_before[lane] = req_ready[lane];
        req_valid[lane] = next_valid[lane];
      end
      #(0.01);
      for (int lane = 0; lane < 2; lane++) begin
        if (checks_on && req_ready[lane] !== ready_before[lane]) fail($sformatf("req%0d_ready follows req%0d_valid", lane, lane));
      end
      for (int lane = 0; lane < 2; lane++) sample_lane(lane);
      update_channel_checks();
      if (errors + dram_violations() >= ERROR_LIMIT) stop_failed();
      for (int lane = 0; lane < 2; lane++) begin
        longint oldest;
        oldest = (outstanding[lane].size() > 0) ? outstanding[lane][0].accept_cycle : cycle;
        if (core_rst_n && outstanding[lane].size() > 0 && cycle - last_result_cycle[lane] > 5000 &&
            cycle - oldest > 5000 && cycle - ready_low_cycle[lane] > 5000) begin
          fail($sformatf("lane %0d returned nothing for 5000 cycles with %0d outstanding", lane, outstanding[lane].size()));
          last_result_cycle[lane] = cycle;
        end
      end
      if (cycle % 5000 == 0) begin
        $display("progress cycle %0d: results %0d %0d, outstanding %0d %0d, errors %0d", cycle, results[0], results[1],
                 outstanding[0].size(), outstanding[1].size(), errors + dram_violations());
      end
    end
  end

  // Wait a number of core cycles
  task automatic run(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Stop generating and wait until every result is back
  task automatic settle(int limit = 20000);
    int waited = 0;
    auto_on[0] = 0;
    auto_on[1] = 0;
    while ((pending[0].size() > 0 || pending[1].size() > 0 || current[0] != null || current[1] != null ||
            outstanding[0].size() > 0 || outstanding[1].size() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("results still outstanding after %0d cycles: %0d %0d", limit, outstanding[0].size(), outstanding[1].size()));
  endtask

  // Offer a packet on a lane
  task automatic send(rlc_packet packet);
    pending[packet.lane].push_back(packet);
  endtask

  // Assert resets for a time, starting away from any clock edge
  task automatic pulse_resets(bit core, logic [3:0] phys, realtime length);
    #($urandom_range(800) / 1000.0);
    if (core) begin
      core_rst_n = 0;
      core_reset_cycle = cycle;
      core_reset_flushed = 0;
    end
    for (int c = 0; c < 4; c++) begin
      if (phys[c] || core) refresh_hold[c] = 1.0e15;
      if (phys[c]) begin
        phy_rst_n[c] = 0;
        phy_reset_start[c].push_back(cycle);
        phy_reset_end[c].push_back(longint'(1) << 60);
      end
    end
    $display("reset: core %0d phy %b for %0.1f ns at cycle %0d", core, phys, length, cycle);
    #(length);
    for (int c = 0; c < 4; c++) begin
      if (phys[c]) begin
        phy_rst_n[c] = 1;
        phy_reset_end[c][phy_reset_end[c].size() - 1] = cycle;
      end
    end
    if (core) core_rst_n = 1;
    for (int c = 0; c < 4; c++) if (phys[c] || core) refresh_hold[c] = $realtime + 60 * phy_period[c];
  endtask

  // Rewrite every entry written before a core reset
  task automatic reload();
    int count = 0;
    foreach (ever_written[key]) begin
      send(update(count % 2, 20'(key)));
      send(lookup(count % 2, 20'(key)));
      count++;
    end
    $display("reload: %0d entries", count);
    settle();
  endtask

  // Check that every bank holds the newest version after the block has been idle
  task automatic drain_check();
    int keys [$];
    string reason;
    realtime idle_start;
    realtime last_write;
    settle();
    idle_start = $realtime;
    run(drain_cycles);
    last_write = dram0.last_write_time;
    if (dram1.last_write_time > last_write) last_write = dram1.last_write_time;
    if (dram2.last_write_time > last_write) last_write = dram2.last_write_time;
    if (dram3.last_write_time > last_write) last_write = dram3.last_write_time;
    if (last_write > idle_start) $display("drain: last write %0d cycles into the idle time", int'((last_write - idle_start) / core_period));
    versions.written_keys(keys);
    keys = keys.find(key) with (key < REGISTER_KEY);
    $display("drain: checking %0d entries in 16 banks", keys.size());
    foreach (keys[i]) begin
      int key = keys[i];
      int c = key % 4;
      logic [17:0] address = 18'(key >> 2);
      logic [287:0] code = dram_stored(c, 0, address);
      logic [255:0] data;
      bit corrected;
      bit uncorrectable;
      for (int b = 1; b < 16; b++) begin
        if (dram_stored(c, b, address) !== code) begin
          fail($sformatf("drain: entry 0x%05h differs between bank 0 and bank %0d", key, b));
          break;
        end
      end
      rlc_ecc::decode(code, data, corrected, uncorrectable);
      if (corrected || uncorrectable || rlc_ecc::encode(data) !== code) fail($sformatf("drain: entry 0x%05h has bad check bits", key));
      else if (!versions.settle(key, data, cycle, reason)) fail($sformatf("drain: entry 0x%05h %s", key, reason));
    end
    foreach (keys[i]) send(lookup(i % 2, 20'(keys[i])));
    settle();
  endtask

  // Start the block from reset
  task automatic start();
    core_reset_cycle = 0;
    core_rst_n = 0;
    phy_rst_n = '0;
    #(60);
    checks_on = 1;
    #(60 + $urandom_range(1000) / 1000.0);
    phy_rst_n = 4'hF;
    core_rst_n = 1;
    for (int c = 0; c < 4; c++) refresh_hold[c] = $realtime + 60 * phy_period[c];
    run(4);
  endtask

  // Print the outcome and stop
  task automatic finish();
    int total = errors + dram_violations();
    if (finished) return;
    finished = 1;
    $display("results: lane 0 %0d, lane 1 %0d; DRAM reads %0d writes %0d refreshes %0d",
             results[0], results[1], dram0.reads + dram1.reads + dram2.reads + dram3.reads,
             dram0.writes + dram1.writes + dram2.writes + dram3.writes,
             dram0.refreshes + dram1.refreshes + dram2.refreshes + dram3.refreshes);
    $display("lookups lost to PHY resets %0d; corrected %0d, uncorrectable %0d", lost_lookups,
             corrected_result[0].size() + corrected_result[1].size() + corrected_result[2].size() + corrected_result[3].size(),
             uncorrectable_result[0].size() + uncorrectable_result[1].size() + uncorrectable_result[2].size() + uncorrectable_result[3].size());
    $display("errors %0d, DRAM violations %0d", errors, dram_violations());
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Measure results per 1,000 cycles of both lanes
  task automatic measure(int window, output int rate, output int lane0_rate, output int lane1_rate);
    longint start0 = results[0];
    longint start1 = results[1];
    run(window);
    lane0_rate = int'((results[0] - start0) * 1000 / window);
    lane1_rate = int'((results[1] - start1) * 1000 / window);
    rate = lane0_rate + lane1_rate;
  endtask

  // Workload test
  task automatic test_workload();
    string latency = "";
    int ramp = 2000;
    int window = 10000;
    int rate;
    int lowest = -1;
    void'($value$plusargs("read_latency=%s", latency));
    void'($value$plusargs("ramp=%d", ramp));
    void'($value$plusargs("window=%d", window));
    hot_percent = 0;
    preload_percent = 50;
    for (int lane = 0; lane < 2; lane++) set_mix(lane, 100, 0, 0, 0);
    if (latency == "") begin
      workload_phase("24", ramp, window, rate);
      lowest = rate;
      workload_phase("spread", ramp, window, rate);
      if (rate < lowest) lowest = rate;
    end
    else begin
      workload_phase(latency, ramp, window, rate);
      lowest = rate;
    end
    $display("FIGURE read_results_per_kcycle %0d", lowest);
    $display("FIGURE cycles %0d", cycle);
    if (lowest < 1875) $display("workload: %0d results per 1000 cycles, under the target of 1875", lowest);
    else $display("workload: %0d results per 1000 cycles, meets the target of 1875", lowest);

    // Hold read latency 4 to the target
    if (latency == "") begin
      workload_phase("4", ramp, window, rate);
      if (rate < 1875) fail($sformatf("throughput %0d results per 1000 cycles at read latency 4, below 1875", rate));
      else $display("workload: %0d results per 1000 cycles at read latency 4, meets the target of 1875", rate);
    end

    for (int c = 0; c < 4; c++) check_bank_spread(c);
  endtask

  // Measure the workload with every read returned after a fixed latency, or with latencies drawn from 4 to 24
  task automatic workload_phase(string latency, int ramp, int window, output int rate);
    string condition;
    int rate0;
    int rate1;
    if (latency == "spread") begin
      condition = "read latency 4 to 24";
      for (int c = 0; c < 4; c++) dram_latency_spread(c, 4, 24);
    end
    else begin
      condition = $sformatf("read latency %0d", latency.atoi());
      if (latency.atoi() < 4 || latency.atoi() > 24) fail($sformatf("read latency %s outside 4 to 24", latency));
      for (int c = 0; c < 4; c++) dram_latency(c, latency.atoi());
    end
    $display("workload: %s, lookups on both lanes, ramp %0d cycles", condition, ramp);
    auto_on[0] = 1;
    auto_on[1] = 1;
    run(ramp);
    measure(window, rate, rate0, rate1);
    $display("workload: %s, lane 0 %0d, lane 1 %0d, total %0d results per 1000 cycles over %0d cycles", condition,
             rate0, rate1, rate, window);
    settle();
  endtask

  // Check that the reads of a channel reach every bank
  function automatic void check_bank_spread(int channel);
    int total = 0;
    int least = -1;
    int most = 0;
    for (int b = 0; b < 16; b++) begin
      int count = dram_bank_reads(channel, b);
      total += count;
      if (least < 0 || count < least) least = count;
      if (count > most) most = count;
    end
    $display("workload: channel %0d reads %0d to %0d times from each bank", channel, least, most);
    if (least * 64 < total) fail($sformatf("a bank of channel %0d served %0d of %0d reads, under a quarter of its share", channel, least, total));
  endfunction

  // Mixed traffic test
  task automatic test_mixed();
    timing_writes = 1;
    refresh_writes = 1;
    hot_percent = 20;
    preload_percent = 30;
    hot_count = 8;
    for (int lane = 0; lane < 2; lane++) begin
      set_mix(lane, 55, 25, 7, 8);
      idle_percent[lane] = 10;
      ready_percent[lane] = 85;
      auto_on[lane] = 1;
    end
    $display("mixed: lookups, updates, configuration and bad requests on both lanes");
    run(6000);
    $display("mixed: lanes idle and results held back");
    ready_percent[0] = 30;
    idle_percent[1] = 60;
    run(3000);
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    idle_percent[0] = 0;
    idle_percent[1] = 0;
    run(3000);
    settle();
    for (int c = 0; c < 4; c++) begin
      send(config_read(c % 2, channel_register(c, REG_TIMING)));
      send(config_read(c % 2, channel_register(c, REG_REFRESH)));
    end
    send(config_read(0, REG_BAD_REQUESTS));
    send(config_read(1, REG_SCRATCH));
    settle();
  endtask

  // Hazard test
  task automatic test_hazard();
    logic [19:0] x;
    shadow_credits();
    shadow_credits();
    $display("hazard: lookups and updates of one index in one lane and across lanes");
    for (int round = 0; round < 24; round++) begin
      int c = round % 4;
      x = {18'h11000 + 18'(round), 2'(c)};
      case (round % 8)
        0: begin
          send(lookup(0, x));
          send(update(0, x));
          send(lookup(0, x));
        end
        1: begin
          send(update(0, x));
          send(lookup(1, x));
          send(lookup(0, x));
        end
        2: begin
          send(lookup(0, x));
          send(update(1, x));
          send(lookup(1, x));
          send(lookup(0, x));
        end
        3: begin
          send(update(1, x));
          send(update(1, x));
          send(lookup(1, x));
          send(lookup(0, x));
        end
        4: begin
          send(update(0, x));
          send(update(1, x));
          send(lookup(0, x));
          send(lookup(1, x));
          send(lookup(0, x));
        end
        5: begin
          send(update(0, x));
          send(update(0, x));
          send(lookup(0, x));
          send(update(1, x));
          send(lookup(1, x));
        end
        6: begin
          for (int k = 0; k < 6; k++) begin
            send(update(k % 2, x));
            send(lookup(1 - k % 2, x));
          end
          send(lookup(0, x));
          send(lookup(1, x));
        end
        default: begin
          for (int k = 0; k < 4; k++) send(update(0, x));
          for (int k = 0; k < 4; k++) send(lookup(1, x));
          send(lookup(0, x));
        end
      endcase
      run($urandom_range(40));
    end
    settle();

    $display("hazard: random traffic on eight hot indexes");
    hot_percent = 90;
    preload_percent = 0;
    hot_count = 2;
    for (int lane = 0; lane < 2; lane++) begin
      set_mix(lane, 60, 40, 0, 0);
      idle_percent[lane] = 30;
      ready_percent[lane] = 90;
      auto_on[lane] = 1;
    end
    run(4000);
    settle();

    $display("hazard: lane 1 region deep while lane 0 works the same indexes");
    for (int c = 0; c < 4; c++) begin
      channel_mask[1] = 4'(1 << c);
      set_mix(1, 85, 15, 0, 0);
      hot_percent = 40;
      ready_percent[1] = 0;
      idle_percent[1] = 0;
      auto_on[1] = 1;
      run(400);
      for (int k = 0; k < 6; k++) begin
        x = {hot_address(k % 2), 2'(c)};
        send(update(0, x));
        send(lookup(0, x));
        send(lookup(0, {hot_address((k + 1) % 2), 2'(c)}));
        run(30);
      end
      run(300);
      auto_on[1] = 0;
      ready_percent[1] = 100;
      settle();
    end
    channel_mask[1] = 4'hF;

    // Use every shadow entry of a channel, with lookups that hit updates at every stage of their walks
    for (int c = 0; c < 4; c++) begin
      logic [19:0] written [$];
      $display("hazard: every shadow entry of channel %0d in use, lookups of walking updates", c);
      for (int k = 0; k < 96; k++) begin
        int lane = (k / 3) % 2;
        x = {18'h14000 + 18'(k % 48), 2'(c)};
        send(update(lane, x));
        written.push_back(x);
        send(lookup(lane, x));
        send(lookup(1 - lane, written[$urandom_range(written.size() - 1)]));
        if (k % 16 == 15) run($urandom_range(200));
      end
      for (int k = 0; k < 64; k++) begin
        send(lookup(k % 2, written[$urandom_range(written.size() - 1)]));
        run($urandom_range(12));
      end
      settle();
    end

    for (int c = 0; c < 4; c++) shadow_reuse(c, 3000);

    // Count the credits again after the traffic. The first round uses every
    // entry, so that an entry that a lookup hit and that is never freed
    // afterwards shows as a missing credit in the second.
    $display("hazard: every shadow credit back after the traffic");
    shadow_credits();
    shadow_credits();
  endtask

  // Bank that the writes of an update have reached, or -1
  function automatic int walk_bank(int c, rlc_packet packet);
    logic [32:0] key = {1'(packet.lane), 32'(packet.serial)};
    if (packet.last_cycle < 0 || !written_bank[c].exists(key)) return -1;
    return written_bank[c][key];
  endfunction

  // Keep 29 updates of lane 0 in a channel while both lanes look up the oldest one until its last
  // write has left. The next updates of both lanes are offered as the oldest update's writes reach
  // bank 12, 13 or 14, so that they take shadow entries freed a few cycles before, while hits of
  // those entries are still on their way to the shadow's port.
  task automatic shadow_reuse(int c, int cycles);
    rlc_packet flight [$];
    int sent = 0;
    int trigger = 12;
    bit triggered = 0;
    bit waiting;
    $display("hazard: lane 0 reuses shadow entries of channel %0d while both lanes look up its oldest update", c);
    for (int t = 0; t < cycles; t++) begin
      // Retire the oldest update once its last write is seen
      while (flight.size() > 0 && walk_bank(c, flight[0]) == 15) begin
        void'(flight.pop_front());
        triggered = 0;
        trigger = 12 + $urandom_range(2);
      end

      // Offer the next updates, replacing a lookup that has not been offered yet
      waiting = pending[0].size() > 0 && pending[0][0].opcode == OPCODE_UPDATE;
      if (!waiting && (flight.size() < 29 || (!triggered && walk_bank(c, flight[0]) >= trigger))) begin
        rlc_packet write = update(0, {18'h16000 + 18'(sent % 40), 2'(c)});
        triggered = flight.size() >= 29;
        if (triggered) begin
          pending[1].delete();
          send(update(1, {18'h17000 + 18'(sent % 40), 2'(c)}));
        end
        pending[0].delete();
        send(write);
        flight.push_back(write);
        sent++;
      end

      // Look up the oldest update from both lanes
      for (int lane = 0; lane < 2; lane++) begin
        if (pending[lane].size() == 0 && flight.size() > 0) send(lookup(lane, flight[0].index));
      end
      @(posedge core_clk);
    end
    settle();
    $display("hazard: channel %0d took %0d updates of lane 0", c, sent);
  endtask

  // Hold every channel's writes in a PHY reset and count the updates that each lane accepts
  task automatic shadow_credits();
    rlc_packet sent [2][$];
    settle();
    for (int lane = 0; lane < 2; lane++) begin
      idle_percent[lane] = 0;
      ready_percent[lane] = 100;
    end
    $display("hazard: idle until every update has left, so that every shadow credit is back");
    run(3000);
    $display("hazard: each lane offers 33 updates per channel while every PHY is in reset");
    fork
      pulse_resets(0, 4'hF, 1000.0);
      begin
        run(5);
        for (int lane = 0; lane < 2; lane++) begin
          for (int k = 0; k < 33; k++) begin
            for (int c = 0; c < 4; c++) begin
              rlc_packet write = update(lane, {18'h15000 + 18'(64 * k + 2 * c + lane), 2'(c)});
              sent[lane].push_back(write);
              send(write);
            end
          end
        end
        run(900);
        for (int lane = 0; lane < 2; lane++) begin
          int accepted = 0;
          foreach (sent[lane][i]) begin
            if (sent[lane][i].last_cycle >= 0) accepted++;
            else $display("hazard: lane %0d update %0d of channel %0d waits at flit %0d", lane, i, sent[lane][i].channel, flit_index[lane]);
          end
          $display("hazard: lane %0d took %0d updates with the writes held, %0d outstanding", lane, accepted, outstanding[lane].size());
          if (accepted != 128) fail($sformatf("lane %0d took %0d updates with every channel's writes held, expected 32 per channel", lane, accepted));
        end
      end
    join
    settle();
  endtask

  // Wait until a lane has no lookup outstanding and nothing left to offer
  task automatic wait_lookups(int lane);
    int waited = 0;
    while (waited < 3000) begin
      bit busy = 0;
      for (int i = 0; i < outstanding[lane].size(); i++) if (outstanding[lane][i].opcode == OPCODE_LOOKUP) busy = 1;
      if (!busy && pending[lane].size() == 0 && current[lane] == null) break;
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Offer an update, register packets of its channel and a lookup of its index
  task automatic send_probe(rlc_packet write, rlc_packet read, int reads, bit write_register = 0);
    int lane = write.lane;
    int c = write.channel;
    logic [3:0] number = REG_REFRESH;
    read.probe = 1;
    read.update = write;
    send(write);

    // Write TIMING or REFRESH with the value it already holds, so that the traffic keeps its timing
    if (write_register) begin
      if (write.index[2]) send(config_write(lane, channel_register(c, REG_REFRESH), 32'(refresh_certain[c])));
      else begin
        number = REG_TIMING;
        send(config_write(lane, channel_register(c, REG_TIMING), 32'(timing_certain[c])));
      end
    end

    for (int k = 0; k < reads; k++) send(config_read(lane, channel_register(c, number)));
    send(read);
  endtask

  // Send an update, register reads of its channel and a lookup of its index once the lane has no lookup outstanding
  task automatic probe(int lane, logic [19:0] x, int reads, int gap = -1, bit write_register = 0);
    rlc_packet write = update(lane, x);
    rlc_packet read = lookup(lane, x);
    wait_lookups(lane);
    send_probe(write, read, reads, write_register);
    if (gap < 0) run(20 + $urandom_range(20));
    else run(gap);
  endtask

  // Start counting the latency of a group of hits
  function automatic void open_group();
    group_checked = 0;
    group_worst = 0;
    group_late = 0;
  endfunction

  // Report the worst latency of a group of hits
  function automatic void close_group(string name, int least);
    $display("shadow: %s worst %0d cycles over %0d hits", name, group_worst, group_checked);
    if (group_late > 0)
      fail($sformatf("shadow: %s, %0d of %0d hits valid more than 12 cycles after their accept, worst %0d", name,
                     group_late, group_checked, group_worst));
    if (group_checked < least) fail($sformatf("shadow: %s, only %0d hits could be checked", name, group_checked));
  endfunction

  // Probe every lane and channel on an idle block and against a backlog of the other lane
  task automatic shadow_random();
    $display("shadow: update then lookup of one index on an idle block");
    for (int k = 0; k < 32; k++) probe((k / 4) % 2, {18'h12000 + 18'(k), 2'(k % 4)}, 0);
    settle();
    for (int pass = 0; pass < 8; pass++) begin
      int c = pass % 4;
      int lane = (pass + pass / 4) % 2;
      int other = 1 - lane;
      $display("shadow: lane %0d probes channel %0d while lane %0d backlogs it", lane, c, other);
      channel_mask[other] = 4'(1 << c);
      hot_percent = 10;
      set_mix(other, 80, 20, 0, 0);
      auto_on[other] = 1;
      run(300);
      for (int k = 0; k < 12; k++) probe(lane, {18'h12100 + 18'(16 * pass + k), 2'(c)}, 0);
      $display("shadow: behind a channel register read");
      for (int k = 0; k < 16; k++) probe(lane, {18'h12200 + 18'(32 * pass + k), 2'(c)}, 1);
      auto_on[other] = 0;
      settle();
      channel_mask[other] = 4'hF;
    end
  endtask

  // Put three register reads between the update and the lookup while the other lane streams to the channel
  task automatic shadow_behind_reads();
    open_group();
    for (int pass = 0; pass < 16; pass++) begin
      int c = pass % 4;
      int lane = (pass / 4) % 2;
      int other = 1 - lane;
      if (pass < 8) begin
        hot_percent = 90;
        hot_count = 2;
        set_mix(other, 60, 40, 0, 0);
      end
      else begin
        hot_percent = 10;
        hot_count = 4;
        set_mix(other, 80, 20, 0, 0);
      end
      $display("shadow: lane %0d update, three register reads and lookup of channel %0d while lane %0d streams %s", lane, c,
               other, (pass < 8) ? "hits and updates" : "lookups and updates");
      preload_percent = 30;
      channel_mask[other] = 4'(1 << c);
      auto_on[other] = 1;
      run(200);
      for (int k = 0; k < 12; k++) probe(lane, {18'h12400 + 18'(16 * pass + k), 2'(c)}, 3, k % 6);
      auto_on[other] = 0;
      settle();
      channel_mask[other] = 4'hF;
    end
    close_group("update, three register reads and lookup against a stream of the other lane", 96);
  endtask

  // Put one register read between the update and the lookup while the other lane fills the
  // channel's window with updates and lookups, so that its packets wait for room and then reach
  // the channel in bursts that carry updates
  task automatic shadow_behind_updates();
    open_group();
    hot_percent = 0;
    preload_percent = 30;
    for (int pass = 0; pass < 8; pass++) begin
      int c = pass % 4;
      int lane = pass / 4;
      int other = 1 - lane;
      $display("shadow: lane %0d update, register read and lookup of channel %0d while lane %0d fills the window",
               lane, c, other);
      channel_mask[other] = 4'(1 << c);
      set_mix(other, 70, 30, 0, 0);
      auto_on[other] = 1;
      run(600);
      for (int k = 0; k < 24; k++) probe(lane, {18'h12800 + 18'(32 * pass + k), 2'(c)}, 1, k % 8);
      auto_on[other] = 0;
      settle();
      channel_mask[other] = 4'hF;
    end
    close_group("update, register read and lookup while the other lane fills the window", 96);
  endtask

  // Send an update, register reads and a lookup on both lanes to one channel in the same cycles, with every
  // pair of read counts from 0 to 3
  task automatic shadow_both_lanes();
    open_group();
    for (int c = 0; c < 4; c++) begin
      $display("shadow: both lanes update, register reads and lookup of channel %0d in the same cycles", c);
      for (int pair = 0; pair < 16; pair++) begin
        logic [19:0] x0 = {18'h13000 + 18'(16 * c + pair), 2'(c)};
        logic [19:0] x1 = {18'h13100 + 18'(16 * c + pair), 2'(c)};
        wait_lookups(0);
        wait_lookups(1);
        send_probe(update(0, x0), lookup(0, x0), pair % 4);
        send_probe(update(1, x1), lookup(1, x1), pair / 4);
        run(pair % 8);
      end
    end
    settle();
    close_group("both lanes update, register reads and lookup in the same cycles", 96);
  endtask

  // Probe one lane while the other sends channel register reads to the same channel in every cycle
  task automatic shadow_register_stream();
    open_group();
    for (int pass = 0; pass < 8; pass++) begin
      int c = pass % 4;
      int lane = pass / 4;
      int other = 1 - lane;
      $display("shadow: lane %0d update, register reads and lookup of channel %0d while lane %0d streams register reads",
               lane, c, other);
      channel_mask[other] = 4'(1 << c);
      register_stream[other] = 1;
      auto_on[other] = 1;
      run(50);
      for (int k = 0; k < 16; k++) probe(lane, {18'h13200 + 18'(16 * pass + k), 2'(c)}, k % 4, k % 6);
      auto_on[other] = 0;
      register_stream[other] = 0;
      settle();
      channel_mask[other] = 4'hF;
    end
    close_group("update, register reads and lookup against register reads of the other lane", 96);
  endtask

  // Put a channel register write and a read of the same register between the update and the lookup,
  // first on an idle block and then against lookups and updates of the other lane
  task automatic shadow_register_write();
    open_group();
    for (int pass = 0; pass < 16; pass++) begin
      int c = pass % 4;
      int lane = (pass / 4) % 2;
      int other = 1 - lane;
      if (pass < 8) begin
        $display("shadow: lane %0d update, register write, register read and lookup of channel %0d", lane, c);
      end
      else begin
        $display("shadow: lane %0d update, register write, register read and lookup of channel %0d while lane %0d streams lookups and updates",
                 lane, c, other);
        hot_percent = 10;
        hot_count = 4;
        preload_percent = 30;
        set_mix(other, 80, 20, 0, 0);
        channel_mask[other] = 4'(1 << c);
        auto_on[other] = 1;
        run(200);
      end
      for (int k = 0; k < 8; k++) probe(lane, {18'h13400 + 18'(16 * pass + k), 2'(c)}, 1, k % 6, 1);
      auto_on[other] = 0;
      settle();
      channel_mask[other] = 4'hF;
    end
    close_group("update, register write, register read and lookup", 96);
  endtask

  // Whether the writes of an update have started on its channel port and not yet reached bank 15
  function automatic bit walking(rlc_packet packet);
    logic [32:0] key = {1'(packet.lane), 32'(packet.serial)};
    return written_bank[packet.channel].exists(key) && written_bank[packet.channel][key] < 15;
  endfunction

  // Hit on the second lane while update walks of the channel wait for the shadow's port. The first lane
  // sends an update that starts a walk, then an update, its hit and six register reads, either at once or
  // once the first walk's writes have started on the channel port. The second lane sends an update, two
  // register reads and its hit 0 to 9 cycles later. Walk reads take the port only in cycles without a
  // packet, so the packets of both lanes keep them waiting.
  task automatic shadow_during_walk(bit started);
    int during = 0;
    open_group();
    for (int pass = 0; pass < 8; pass++) begin
      int c = pass % 4;
      int first = pass / 4;
      int second = 1 - first;
      if (started) $display("shadow: lane %0d hits channel %0d 0 to 9 cycles behind lane %0d once the first walk writes", second, c, first);
      else $display("shadow: lane %0d hits channel %0d 0 to 9 cycles behind lane %0d as the first walk starts", second, c, first);
      for (int offset = 0; offset < 10; offset++) begin
        logic [19:0] x = {18'h13800 + 18'(256 * started + 32 * pass + 3 * offset), 2'(c)};
        rlc_packet walk = update(first, x);
        rlc_packet hit = lookup(second, x + 20'd8);
        int waited = 0;
        wait_lookups(0);
        wait_lookups(1);
        send(walk);

        // Wait for the first write of the walk
        while (started && !walking(walk) && waited < 300) begin
          @(posedge core_clk);
          waited++;
        end

        send_probe(update(first, x + 20'd4), lookup(first, x + 20'd4), 0);
        for (int k = 0; k < 6; k++) send(config_read(first, channel_register(c, REG_REFRESH)));
        run(offset);
        send_probe(update(second, x + 20'd8), hit, 2);

        // Count the hits accepted while the first walk was still writing
        waited = 0;
        while (hit.accept_cycle < 0 && waited < 100) begin
          @(posedge core_clk);
          waited++;
        end
        if (walking(walk)) during++;
        run(30);
      end
    end
    settle();
    if (started) begin
      $display("shadow: %0d of 80 hits of the second lane accepted while the first walk was writing", during);
      if (during < 40) fail($sformatf("shadow: only %0d of 80 hits met a walk that was writing", during));
      close_group("hit once an update walk writes, both lanes sending", 120);
    end
    else close_group("hit as an update walk starts, both lanes sending", 120);
  endtask

  // Time a shadow hit on an idle block for every lane and channel. Each lookup follows its
  // update with no gap, so the lane accepts it in the first cycle in which it takes a flit.
  task automatic shadow_idle();
    settle();
    for (int lane = 0; lane < 2; lane++) begin
      idle_percent[lane] = 0;
      ready_percent[lane] = 100;
    end

    // Let every walk of the earlier traffic end
    for (int c = 0; c < 4; c++) wait_channel_quiet(c, 100);
    $display("shadow: update then lookup of one index on an idle block, exactly 9 cycles");
    for (int lane = 0; lane < 2; lane++) begin
      for (int c = 0; c < 4; c++) begin
        logic [19:0] x = {18'h13C00 + 18'(4 * lane + c), 2'(c)};
        rlc_packet write = update(lane, x);
        rlc_packet read = lookup(lane, x);
        int latency;
        int waited = 0;
        send(write);
        send(read);
        settle();
        latency = int'(read.result_cycle - read.accept_cycle);
        $display("shadow: idle hit on lane %0d channel %0d valid %0d cycles after its accept", lane, c, latency);
        if (read.result_cycle < 0 || ready_low_cycle[lane] >= read.accept_cycle)
          fail($sformatf("shadow: idle hit on lane %0d channel %0d could not be timed", lane, c));
        else if (latency != 9)
          fail($sformatf("shadow: idle hit on lane %0d channel %0d valid %0d cycles after its accept, expected 9", lane, c, latency));

        // Wait for the update's last write so that the next case starts idle
        while (walk_bank(c, write) != 15 && waited < 2000) begin
          @(posedge core_clk);
          waited++;
        end
        if (waited >= 2000) fail($sformatf("shadow: update of 0x%05h never wrote bank 15", x));
        run(10);
      end
    end
  endtask

  // Shadow-hit latency test
  task automatic test_shadow();
    int seeds = 1;
    void'($value$plusargs("seeds=%d", seeds));
    for (int k = 0; k < seeds; k++) begin
      if (k > 0) begin
        void'($urandom(seed + k));
        $display("shadow: random part again with seed %0d", seed + k);
      end
      open_group();
      shadow_random();
      close_group($sformatf("seed %0d", seed + k), 100);
    end
    shadow_behind_reads();
    shadow_behind_updates();
    shadow_both_lanes();
    shadow_register_stream();
    shadow_register_write();
    shadow_during_walk(0);
    shadow_during_walk(1);
    shadow_idle();
    $display("shadow: %0d hits checked, %0d not counted, %0d late, worst %0d cycles", probes_checked, probes_skipped,
             probes_late, probe_worst);
  endtask

  // Stalled result lane test
  task automatic test_stall();
    int rate;
    int rate0;
    int rate1;
    int alone [2];
    int during;
    hot_percent = 5;
    preload_percent = 40;
    for (int lane = 0; lane < 2; lane++) set_mix(lane, 95, 2, 0, 3);
    for (int lane = 0; lane < 2; lane++) begin
      $display("stall: lane %0d alone at full rate", lane);
      auto_on[lane] = 1;
      run(1000);
      measure(3000, rate, rate0, rate1);
      alone[lane] = (lane == 0) ? rate0 : rate1;
      $display("stall: lane %0d alone returns %0d results per 1000 cycles", lane, alone[lane]);
      settle();
    end
    for (int held = 0; held < 2; held++) begin
      int kept = 1 - held;
      $display("stall: res%0d_ready held low while both lanes offer", held);
      auto_on[0] = 1;
      auto_on[1] = 1;
      max_outstanding[held] = outstanding[held].size();
      ready_percent[held] = 0;
      run(1000);
      measure(5000, rate, rate0, rate1);
      during = (kept == 0) ? rate0 : rate1;
      $display("stall: lane %0d keeps %0d results per 1000 cycles, lane %0d holds %0d packets", kept, during, held,
               max_outstanding[held]);
      if (during * 10 < alone[kept] * 9) fail($sformatf("lane %0d fell to %0d results per 1000 cycles from %0d alone", kept, during, alone[kept]));
      if (max_outstanding[held] != 128) fail($sformatf("lane %0d held %0d packets outstanding, expected 128", held, max_outstanding[held]));
      ready_percent[held] = 100;
      settle();
    end
    for (int round = 0; round < 8; round++) begin
      int lane = round % 2;
      int other = 1 - lane;
      int slow = round % 4;
      int fast = (round + 1 + round / 4) % 4;
      $display("stall: lane %0d results from channel %0d wait behind channel %0d while lane %0d runs", lane, fast, slow, other);
      for (int c = 0; c < 4; c++) dram_latency(c, (c == slow) ? 24 : 4);
      channel_mask[other] = 4'(1 << fast);
      set_mix(other, 100, 0, 0, 0);
      idle_percent[other] = 50;
      auto_on[other] = 1;
      for (int burst = 0; burst < 6; burst++) begin
        send(lookup(lane, {preload_address[slow][burst], 2'(slow)}));
        for (int k = 0; k < 40; k++) send(lookup(lane, {preload_address[fast][(8 * burst + k) % 64], 2'(fast)}));
        run(20);
      end
      settle();
      idle_percent[other] = 0;
      channel_mask[other] = 4'hF;
    end
    // Fill each channel's result pool from both lanes. The PHY reset retires
    // the reads in flight into the pool one in every cycle, from a different
    // fill level in each round.
    for (int c = 0; c < 4; c++) dram_latency(c, 24);
    for (int c = 0; c < 4; c++) begin
      $display("stall: both result lanes held low while both lanes offer lookups of channel %0d, and its PHY is reset", c);
      for (int lane = 0; lane < 2; lane++) begin
        channel_mask[lane] = 4'(1 << c);
        set_mix(lane, 100, 0, 0, 0);
        max_outstanding[lane] = outstanding[lane].size();
        ready_percent[lane] = 0;
        auto_on[lane] = 1;
      end
      run(60 + 20 * c);
      pulse_resets(0, 4'(1 << c), 100.0);
      run(1200);
      $display("stall: lanes hold %0d and %0d packets outstanding", max_outstanding[0], max_outstanding[1]);
      for (int lane = 0; lane < 2; lane++) begin
        ready_percent[lane] = 100;
        channel_mask[lane] = 4'hF;
      end
      settle();
    end
    for (int round = 0; round < 4; round++) begin
      int lane = round % 2;
      int other = 1 - lane;
      $display("stall: lane %0d lookups wait for a reset of every PHY, then return from all channels at once", lane);
      set_mix(other, 100, 0, 0, 0);
      idle_percent[other] = 70;
      auto_on[other] = 1;
      fork
        pulse_resets(0, 4'hF, 150.0);
        begin
          run(2);
          for (int k = 0; k < 120; k++) send(lookup(lane, {preload_address[k % 4][k], 2'(k % 4)}));
        end
      join
      settle();
      idle_percent[other] = 0;
    end
  endtask

  // Flip stored bits, look the entry up and flip them back
  task automatic check_ecc_case(int lane, logic [19:0] x, int positions [$], int bank);
    int c = int'(x[1:0]);
    logic [17:0] address = x[19:2];
    logic [287:0] code;
    logic [255:0] data;
    bit corrected;
    bit uncorrectable;
    rlc_packet read = lookup(lane, x);
    foreach (positions[i]) dram_flip(c, bank, address, positions[i]);
    code = dram_stored(c, bank == 16 ? 0 : bank, address);
    rlc_ecc::decode(code, data, corrected, uncorrectable);
    read.direct = 1;
    read.direct_data = data;
    read.direct_status = {2'b00, uncorrectable, corrected};
    if (bank != 16) begin
      read.direct_data = preload_data[int'(x)];
      read.direct_either = 1;
    end
    send(read);
    settle();
    foreach (positions[i]) dram_flip(c, bank, address, positions[i]);
  endtask

  // Flip every stored bit alone, and every data bit together with each check bit of its word
  task automatic ecc_sweep();
    int first [$];
    int second [$];
    int batches = 0;
    for (int p = 0; p < 288; p++) begin
      first.push_back(p);
      second.push_back(-1);
    end
    for (int w = 0; w < 4; w++) begin
      for (int i = 0; i < 64; i++) begin
        for (int j = 0; j < 8; j++) begin
          first.push_back(72 * w + i);
          second.push_back(72 * w + 64 + j);
        end
      end
    end
    $display("ecc: sweep of %0d single and double errors", first.size());
    for (int start = 0; start < first.size(); start += 120) begin
      logic [19:0] flipped [$];
      int flipped_position [$];
      for (int k = 0; k < 120 && start + k < first.size(); k++) begin
        for (int c = 0; c < 4; c++) begin
          logic [19:0] x = {preload_address[c][k], 2'(c)};
          int positions [$];
          rlc_packet read;
          logic [255:0] data;
          bit corrected;
          bit uncorrectable;
          if (k >= preload_address[c].size()) continue;
          positions.push_back(first[start + k]);
          if (second[start + k] >= 0) positions.push_back(second[start + k]);
          foreach (positions[i]) begin
            dram_flip(c, 16, x[19:2], positions[i]);
            flipped.push_back(x);
            flipped_position.push_back(positions[i]);
          end
          rlc_ecc::decode(dram_stored(c, 0, x[19:2]), data, corrected, uncorrectable);
          read = lookup((k + c) % 2, x);
          read.direct = 1;
          read.direct_data = data;
          read.direct_status = {2'b00, uncorrectable, corrected};
          send(read);
        end
      end
      settle();
      foreach (flipped[i]) dram_flip(int'(flipped[i][1:0]), 16, flipped[i][19:2], flipped_position[i]);
      batches++;
      $display("ecc: sweep batch %0d done, %0d of %0d cases on every channel, errors %0d", batches,
               (start + 120 < first.size()) ? start + 120 : first.size(), first.size(), errors);
    end
  endtask

  // ECC test
  task automatic test_ecc();
    int counted_corrected [4];
    int counted_uncorrectable [4];
    int sent = 0;
    $display("ecc: single errors in data and check bits, all banks");
    for (int k = 0; k < 32; k++) begin
      int c = k % 4;
      logic [19:0] x = {preload_address[c][k], 2'(c)};
      int word = $urandom_range(3);
      int position = (k < 8) ? 72 * word + 64 + (k % 8) : 72 * word + $urandom_range(63);
      check_ecc_case(k % 2, x, '{position}, 16);
    end
    $display("ecc: double errors, all banks");
    for (int k = 32; k < 56; k++) begin
      int c = k % 4;
      logic [19:0] x = {preload_address[c][k], 2'(c)};
      int word = $urandom_range(3);
      int first = $urandom_range(71);
      int second;
      do second = $urandom_range(71); while (second == first);
      check_ecc_case(k % 2, x, '{72 * word + first, 72 * word + second}, 16);
    end
    $display("ecc: single and double errors in different words");
    for (int k = 56; k < 64; k++) begin
      int c = k % 4;
      logic [19:0] x = {preload_address[c][k], 2'(c)};
      check_ecc_case(k % 2, x, '{5, 72 + 7, 72 + 40, 216 + 70}, 16);
    end
    $display("ecc: single errors in one bank");
    for (int k = 64; k < 72; k++) begin
      int c = k % 4;
      logic [19:0] x = {preload_address[c][k], 2'(c)};
      check_ecc_case(k % 2, x, '{$urandom_range(287)}, $urandom_range(15));
    end
    $display("ecc: error after an update walk");
    for (int k = 0; k < 4; k++) begin
      logic [19:0] x = {18'h13000 + 18'(k), 2'(k)};
      rlc_packet write = update(0, x);
      send(write);
      settle();
      run(200);
      preload_data[int'(x)] = write.entry;
      check_ecc_case(1, x, '{100 + k}, 16);
    end
    ecc_sweep();
    for (int c = 0; c < 4; c++) begin
      send(config_read(c % 2, channel_register(c, REG_ECC_CORRECTED)));
      send(config_read(1 - c % 2, channel_register(c, REG_ECC_UNCORRECTABLE)));
    end
    settle();
    for (int c = 0; c < 4; c++) begin
      $display("ecc: channel %0d returned %0d corrected, %0d uncorrectable", c, corrected_result[c].size(), uncorrectable_result[c].size());
      if (uncorrectable_result[c].size() == 0 || corrected_result[c].size() == 0) fail($sformatf("ecc: channel %0d saw no errors", c));
    end
  endtask

  // Write TIMING and REFRESH of every channel, then read the channel on the same lane
  task automatic change_channels(int timing, int refresh);
    for (int c = 0; c < 4; c++) begin
      if (timing >= 0) send(config_write(c % 2, channel_register(c, REG_TIMING), 32'(timing)));
      if (refresh >= 0) send(config_write(c % 2, channel_register(c, REG_REFRESH), 32'(refresh)));
      send(config_read(c % 2, channel_register(c, REG_ECC_CORRECTED)));
    end
  endtask

  // Row cycle and refresh test
  task automatic test_timing();
    int steps [8] = '{9, 15, 4, 12, 3, 3, 6, 7};
    int refreshes [8] = '{-1, 64, 0, 300, -1, 2, 3, 256};
    hot_percent = 20;
    preload_percent = 30;
    for (int lane = 0; lane < 2; lane++) begin
      set_mix(lane, 75, 25, 0, 0);
      idle_percent[lane] = 5;
      auto_on[lane] = 1;
    end
    for (int c = 0; c < 4; c++) dram_latency(c, 4 + 6 * c);
    run(1000);
    foreach (steps[i]) begin
      $display("timing: row cycle %0d, refresh %0d, under traffic", steps[i], refreshes[i]);
      change_channels(steps[i], refreshes[i]);
      run(1500);
    end
    $display("timing: row cycle 2, taken as 3");
    change_channels(2, -1);
    run(1000);
    change_channels(5, -1);
    run(500);
    settle();
    for (int c = 0; c < 4; c++) begin
      send(config_read(c % 2, channel_register(c, REG_TIMING)));
      send(config_read(1 - c % 2, channel_register(c, REG_REFRESH)));
    end
    settle();
    refresh_phase();
  endtask

  // Follow every channel's refresh schedule through a long phase of one setting. The default of 35,000
  // PHY cycles lets a schedule paced from core_clk drift past 32 cycles on a clock 0.1% off its period.
  task automatic refresh_phase();
    int length = 35000;
    int refresh = 256;
    int timing = 5;
    string traffic = "idle";
    realtime slowest = 0;
    int waited = 0;
    void'($value$plusargs("refresh_phase=%d", length));
    void'($value$plusargs("refresh_value=%d", refresh));
    void'($value$plusargs("row_cycle=%d", timing));
    void'($value$plusargs("refresh_traffic=%s", traffic));
    $display("timing: row cycle %0d, refresh %0d, %s for %0d PHY cycles", timing, refresh, traffic, length);

    // Let every update walk end, so that no write delays the refresh that the check starts from
    for (int c = 0; c < 4; c++) wait_channel_quiet(c, 100);

    // Set both registers and wait for every refresh check to restart
    change_channels(timing, refresh);
    settle();
    while (refresh_check != 4'hF && waited < 1000) begin
      run(1);
      waited++;
    end
    if (refresh_check != 4'hF) fail($sformatf("refresh checks %b still off 1000 cycles after the write", refresh_check));
    for (int c = 0; c < 4; c++) dram_clear_refresh(c);

    // Start the traffic
    case (traffic)
      "idle": ;
      "full": begin
        for (int lane = 0; lane < 2; lane++) begin
          set_mix(lane, 50, 50, 0, 0);
          idle_percent[lane] = 0;
          auto_on[lane] = 1;
        end
      end
      "burst": update_burst();
      default: fail($sformatf("unknown refresh traffic %s", traffic));
    endcase

    // Run every PHY clock for the length of the phase
    foreach (phy_period[c]) if (phy_period[c] > slowest) slowest = phy_period[c];
    run(int'(length * slowest / core_period) + 1);
    settle();

    for (int c = 0; c < 4; c++) begin
      longint late;
      longint early;
      longint count;
      dram_refresh_figures(c, late, early, count);
      $display("timing: channel %0d refresh worst %0d cycles late, %0d early, over %0d refreshes", c, late, early, count);
      if (refresh > 0 && count < length / refresh - 2)
        fail($sformatf("channel %0d checked %0d refreshes, expected %0d", c, count, length / refresh));
    end
  endtask

  // Send 32 updates of distinct indexes from each lane to channel 0, then wait for their last writes
  task automatic update_burst();
    int ends [2];
    longint last_result;
    longint last_end = -1;
    int waited = 0;
    for (int lane = 0; lane < 2; lane++) begin
      ends[lane] = walk_end_cycle[0][lane].size();
      for (int k = 0; k < 32; k++) send(update(lane, {18'h18000 + 18'(64 * lane + k), 2'd0}));
    end
    settle();
    last_result = (last_result_cycle[0] > last_result_cycle[1]) ? last_result_cycle[0] : last_result_cycle[1];
    while ((walk_end_cycle[0][0].size() < ends[0] + 32 || walk_end_cycle[0][1].size() < ends[1] + 32) && waited < 6000) begin
      run(1);
      waited++;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (walk_end_cycle[0][lane].size() < ends[lane] + 32) fail($sformatf("burst: lane %0d has %0d of 32 walks ended", lane, walk_end_cycle[0][lane].size() - ends[lane]));
      else if (walk_end_cycle[0][lane][$] > last_end) last_end = walk_end_cycle[0][lane][$];
    end
    if (last_end >= 0) begin
      $display("burst: last write to bank 15 %0d cycles after the last result", last_end - last_result);
      if (last_end - last_result > 3000) fail($sformatf("burst: last write %0d cycles after the last result", last_end - last_result));
    end
  endtask

  // Register test
  task automatic test_config();
    $display("config: every address after reset");
    for (int address = 0; address < 256; address++) send(config_read(address % 2, 8'(address)));
    settle();
    $display("config: writes of every register, read-only and unmapped");
    for (int address = 0; address < 256; address++) begin
      logic [31:0] value = $urandom;
      if (address[7] && address[3:0] == REG_TIMING) value = 32'($urandom_range(15, 3));
      if (address[7] && address[3:0] == REG_REFRESH) value = 32'($urandom_range(4000, 100));
      send(config_write(address % 2, 8'(address), value));
      send(config_read(address % 2, 8'(address)));
    end
    settle();
    $display("config: bad opcodes");
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode >= 1 && opcode <= 4) continue;
      send(make_packet(opcode % 2, 4'(opcode), 20'($urandom), 8'($urandom), $urandom));
    end
    settle();
    send(config_read(0, REG_BAD_REQUESTS));
    send(config_read(1, REG_BAD_REQUESTS));
    settle();
    $display("config: scratch written from both lanes");
    for (int k = 0; k < 40; k++) begin
      send(config_write(k % 2, REG_SCRATCH, $urandom));
      send(config_read($urandom_range(1), REG_SCRATCH));
      if (k % 5 == 0) send(config_read(k % 2, REG_BAD_REQUESTS));
      run($urandom_range(3));
    end
    settle();
    $display("config: configuration among lookups");
    hot_percent = 10;
    for (int lane = 0; lane < 2; lane++) begin
      set_mix(lane, 40, 10, 20, 25);
      auto_on[lane] = 1;
    end
    timing_writes = 1;
    refresh_writes = 1;
    run(3000);
    settle();
  endtask

  // Traffic around resets
  task automatic reset_traffic();
    hot_percent = 40;
    hot_count = 8;
    preload_percent = 45;
    for (int lane = 0; lane < 2; lane++) begin
      set_mix(lane, 70, 20, 3, 5);
      idle_percent[lane] = 5;
      ready_percent[lane] = 95;
      auto_on[lane] = 1;
    end
  endtask

  // Reset the core and bring the table back
  task automatic core_reset(logic [3:0] phys, realtime length);
    fork
      pulse_resets(1, phys, length);
      begin
        // Offer packets through the reset so that one waits in the first cycle after it
        while (core_rst_n || !core_reset_flushed) @(posedge core_clk);
        auto_on[0] = 0;
        auto_on[1] = 0;
        send(config_read(0, REG_ID));
        send(lookup(1, {18'h2ABCD, 2'd1}));
      end
    join
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    settle();
    reload();
  endtask

  // Core reset test
  task automatic test_core_reset();
    timing_writes = 1;
    refresh_writes = 0;
    reset_traffic();
    run(1500);
    $display("core reset: alone, 100 ns");
    core_reset(4'h0, 100.0);
    reset_traffic();
    run(1500);
    $display("core reset: alone, 150 ns, results held");
    ready_percent[0] = 0;
    run(300);
    core_reset(4'h0, 150.0);
    reset_traffic();
    run(1500);
    $display("core reset: with every PHY reset");
    core_reset(4'hF, 100.0);
    reset_traffic();
    run(1500);
    $display("core reset: overlapping a PHY reset");
    fork
      pulse_resets(0, 4'h4, 200.0);
      begin
        #(60);
        core_reset(4'h0, 100.0);
      end
    join
    reset_traffic();
    run(1000);
    settle();
  endtask

  // PHY reset test
  task automatic test_phy_reset();
    timing_writes = 0;
    refresh_writes = 0;
    $display("phy reset: row cycle 12, so that the PHY side must get it again after each reset");
    change_channels(12, -1);
    settle();
    reset_traffic();
    run(1500);
    for (int c = 0; c < 4; c++) begin
      $display("phy reset: channel %0d alone, 100 ns", c);
      pulse_resets(0, 4'(1 << c), 100.0);
      send(lookup(c % 2, {18'h1234, 2'(c)}));
      run(1200);
    end
    $display("phy reset: all channels together");
    pulse_resets(0, 4'hF, 100.0);
    run(1200);
    $display("phy reset: two channels overlapping");
    fork
      pulse_resets(0, 4'h3, 100.0);
      begin
        #(40);
        pulse_resets(0, 4'h6, 130.0);
      end
    join
    run(1200);
    $display("phy reset: updates only");
    set_mix(0, 0, 100, 0, 0);
    set_mix(1, 20, 80, 0, 0);
    for (int round = 0; round < 3; round++) begin
      run(200);
      pulse_resets(0, 4'h5, 100.0);
      run(200);
      pulse_resets(0, 4'hA, 100.0);
    end
    run(600);
    settle();

    // Round 1 on every channel, then round 2, so that each channel drains while the others run
    $display("phy reset: shadow credits of both lanes while one channel is in reset");
    for (int round = 1; round <= 2; round++) begin
      for (int c = 0; c < 4; c++) reset_credit_round(c, round);
    end
    settle();
  endtask

  // Wait until every update of the last reset credit round on a channel has written bank 15
  task automatic wait_reset_walks(int c);
    int waited = 0;
    for (int lane = 0; lane < 2; lane++) begin
      foreach (reset_updates[c][lane][i]) begin
        while (walk_bank(c, reset_updates[c][lane][i]) != 15 && waited < 5000) begin
          @(posedge core_clk);
          waited++;
        end
      end
    end
    if (waited >= 5000) fail($sformatf("phy reset: updates of channel %0d still walking after 5000 cycles", c));
  endtask

  // Wait until a channel has sent no write and had no reset for a number of cycles. An update whose last write
  // left just before a reset is written again after it, so its write to bank 15 alone does not show that it is done.
  task automatic wait_channel_quiet(int c, int cycles);
    int waited = 0;
    while (waited < 5000) begin
      longint reset_end = (phy_reset_end[c].size() > 0) ? phy_reset_end[c][phy_reset_end[c].size() - 1] : 0;
      if (phy_rst_n[c] && cycle - last_write_cycle[c] >= cycles && cycle - reset_end >= cycles) break;
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 5000) fail($sformatf("channel %0d still writing after 5000 cycles", c));
  endtask

  // Hold one channel's PHY in reset while both lanes offer 33 updates for it. Each lane must take the
  // last flits of exactly 32 during the reset and hold the 33rd until a walk of its own has ended after it.
  task automatic reset_credit_round(int c, int round);
    longint reset_start;
    longint reset_end;
    longint silence;
    int waited = 0;

    // Let the last write of every earlier update leave 100 cycles before the reset
    wait_reset_walks(c);
    wait_channel_quiet(c, 100);
    for (int lane = 0; lane < 2; lane++) begin
      reset_updates[c][lane].delete();
      walk_end_cycle[c][lane].delete();
    end
    $display("phy reset: round %0d, both lanes offer 33 updates for channel %0d while its PHY is in reset", round, c);
    fork
      pulse_resets(0, 4'(1 << c), 400.0);
      begin
        while (phy_rst_n[c]) @(posedge core_clk);
        silence = phy_reset_start[c][phy_reset_start[c].size() - 1] - last_write_cycle[c];
        for (int k = 0; k < 33; k++) begin
          for (int lane = 0; lane < 2; lane++) begin
            rlc_packet write = update(lane, {18'h18000 + 18'(256 * round + 64 * lane + k), 2'(c)});
            reset_updates[c][lane].push_back(write);
            send(write);
          end
        end
      end
    join
    reset_start = phy_reset_start[c][phy_reset_start[c].size() - 1];
    reset_end = phy_reset_end[c][phy_reset_end[c].size() - 1];
    $display("phy reset: round %0d, channel %0d wrote last %0d cycles before its reset", round, c, silence);
    if (silence < 20) fail($sformatf("phy reset: channel %0d wrote %0d cycles before its reset in round %0d", c, silence, round));

    // Wait for the 33rd update of both lanes
    while ((reset_updates[c][0][32].last_cycle < 0 || reset_updates[c][1][32].last_cycle < 0) && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end

    // Count the last flits taken during the reset, and compare the 33rd with the first walk end of its lane
    for (int lane = 0; lane < 2; lane++) begin
      int during = 0;
      longint walk_end = -1;
      longint last = reset_updates[c][lane][32].last_cycle;
      foreach (walk_end_cycle[c][lane][i]) if (walk_end < 0 && walk_end_cycle[c][lane][i] > reset_end) walk_end = walk_end_cycle[c][lane][i];
      foreach (reset_updates[c][lane][i]) begin
        longint taken = reset_updates[c][lane][i].last_cycle;
        if (taken >= reset_start && taken <= reset_end) during++;
      end
      $display("phy reset: round %0d lane %0d took %0d updates for channel %0d during the reset, the 33rd %0d cycles after the reset and %0d after its lane's first walk ended",
               round, lane, during, c, last - reset_end, (walk_end < 0) ? -1 : last - walk_end);
      if (during != 32) fail($sformatf("phy reset: lane %0d took %0d updates for channel %0d during its reset in round %0d, expected 32", lane, during, c, round));
      else if (last < 0) fail($sformatf("phy reset: lane %0d never took the 33rd update for channel %0d in round %0d", lane, c, round));
      else if (walk_end < 0 || last <= walk_end)
        fail($sformatf("phy reset: lane %0d took the 33rd update for channel %0d in round %0d before a walk of the lane had ended", lane, c, round));
    end
  endtask

  // Reset sweep test
  task automatic test_reset_sweep();
    timing_writes = 0;
    refresh_writes = 0;
    change_channels(11, -1);
    settle();
    for (int step = 0; step < 16; step++) begin
      int c = step % 4;
      reset_traffic();
      set_mix(0, 50, 50, 0, 0);
      run(250);
      while (current[0] == null || current[0].opcode != OPCODE_UPDATE || current[0].channel != c) @(posedge core_clk);
      while (current[0] != null) @(posedge core_clk);
      run(step);
      $display("sweep: channel %0d PHY reset %0d cycles after an update", c, step);
      pulse_resets(0, 4'(1 << c), 100.0);
    end
    for (int step = 0; step < 6; step++) begin
      reset_traffic();
      run(300);
      while (current[1] == null || current[1].opcode != OPCODE_UPDATE) @(posedge core_clk);
      while (current[1] != null) @(posedge core_clk);
      run(step);
      $display("sweep: core reset %0d cycles after an update", step);
      core_reset(4'h0, 100.0);
    end
    reset_traffic();
    run(500);
    settle();
  endtask

  // Choose and run the test
  initial begin
    realtime limit;
    string periods;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("drain_cycles=%d", drain_cycles));
    void'($urandom(seed));

    // Set each PHY clock before its first edge
    if ($value$plusargs("phy_ps=%s", periods)) begin
      int ps [4];
      if ($sscanf(periods, "%d,%d,%d,%d", ps[0], ps[1], ps[2], ps[3]) != 4) fail($sformatf("phy_ps=%s needs four periods", periods));
      else foreach (ps[c]) phy_period[c] = ps[c] / 1000.0;
    end
    $display("test %s, seed %0d, core period %0.3f ns, PHY periods %0.3f %0.3f %0.3f %0.3f ns", test_name, seed, core_period,
             phy_period[0], phy_period[1], phy_period[2], phy_period[3]);
    preload(test_name == "workload" ? 1024 : 128);
    seed_versions();
    if (test_name != "workload") begin
      for (int c = 0; c < 4; c++) dram_latency(c, 4 + $urandom_range(20));
    end
    start();
    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "hazard": test_hazard();
      "shadow": test_shadow();
      "stall": test_stall();
      "ecc": test_ecc();
      "timing": test_timing();
      "config": test_config();
      "core_reset": test_core_reset();
      "phy_reset": test_phy_reset();
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name != "workload") drain_check();
    finish();
  end

  // Stop a run that hangs
  initial begin
    #(400000);
    $display("ERROR watchdog: run did not finish");
    errors++;
    stop_failed();
  end

endmodule
