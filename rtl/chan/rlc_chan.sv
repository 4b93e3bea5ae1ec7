// Channel partition
module rlc_chan
  import rlc_pkg::*;
#(
  parameter int WINDOW_DEPTH = 48
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   phy_clk,
  input  logic                   phy_rst_n,
  input  logic                   rq_valid,
  input  logic                   rq_lane,
  output logic [1:0]             rq_ready,
  input  logic [1:0]             rq_op,
  input  logic [TAG_BITS-1:0]    rq_tag,
  input  logic [SLOT_BITS-1:0]   rq_slot,
  input  logic [17:0]            rq_index,
  input  logic [3:0]             rq_reg,
  input  logic [ENTRY_BITS-1:0]  rq_data,
  output logic                   rs0_valid,
  input  logic                   rs0_ready,
  output logic [ENTRY_BITS-1:0]  rs0_data,
  output logic [TAG_BITS-1:0]    rs0_tag,
  output logic [SLOT_BITS-1:0]   rs0_slot,
  output logic [STATUS_BITS-1:0] rs0_status,
  output logic                   rs0_credit,
  output logic                   rs1_valid,
  input  logic                   rs1_ready,
  output logic [ENTRY_BITS-1:0]  rs1_data,
  output logic [TAG_BITS-1:0]    rs1_tag,
  output logic [SLOT_BITS-1:0]   rs1_slot,
  output logic [STATUS_BITS-1:0] rs1_status,
  output logic                   rs1_credit,
  input  logic                   scan_en,
  input  logic                   test_mode,
  // Scan chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]             scan_out,
  output logic                   dfi_cmd0_valid,
  output logic                   dfi_cmd0_write,
  output logic [3:0]             dfi_cmd0_bank,
  output logic [17:0]            dfi_cmd0_addr,
  output logic                   dfi_cmd1_valid,
  output logic [3:0]             dfi_cmd1_bank,
  output logic [CODE_BITS-1:0]   dfi_wrdata,
  input  logic                   dfi_rddata_valid,
  input  logic [CODE_BITS-1:0]   dfi_rddata
);

  localparam int FAST_DEPTH = 4;
  localparam int RESULT_DEPTH = 24;
  localparam int POOL_DEPTH = 40;

  logic                     core_rst;
  logic                     chan_core_rst;
  logic                     chan_phy_rst;

  logic                     packet_valid;
  logic [1:0]               packet_op;
  logic                     packet_lane;
  logic [TAG_BITS-1:0]      packet_tag;
  logic [SLOT_BITS-1:0]     packet_slot;
  logic [17:0]              packet_index;
  logic [3:0]               packet_register;
  logic [ENTRY_BITS-1:0]    packet_data;
  logic [5:0]               packet_id;
  logic [31:0]              packet_config;
  logic                     hit;

  logic                     arrive_valid;
  logic                     arrive_update;
  logic                     arrive_lane;
  logic [TAG_BITS-1:0]      arrive_tag;
  logic [SLOT_BITS-1:0]     arrive_slot;
  logic [17:0]              arrive_index;
  logic [5:0]               arrive_id;
  logic                     window_room;
  logic [1:0]               window_read_room;

  logic                     read_valid;
  logic                     read_lane;
  logic [TAG_BITS-1:0]      read_tag;
  logic [SLOT_BITS-1:0]     read_slot;
  logic [17:0]              read_index;
  logic                     read_claim;
  logic [1:0]               result_room;
  logic                     retiring;

  logic                     walk_head_valid;
  logic [17:0]              walk_head_index;
  logic [5:0]               walk_head_id;
  logic                     walk_start;
  logic                     walk_read_valid;
  logic [5:0]               walk_read_id;
  logic                     walk_read_grant;
  logic                     walk_pause;
  logic                     walk_data_valid;
  logic [ENTRY_BITS-1:0]    shadow_data;
  logic [ENTRY_BITS-1:0]    walk_data;
  logic [CODE_BITS-1:0]     walk_code;

  logic                     fast_valid;
  logic                     fast_lane;
  logic [TAG_BITS-1:0]      fast_tag;
  logic [SLOT_BITS-1:0]     fast_slot;
  logic [ENTRY_BITS-1:0]    fast_data;
  logic [1:0]               fast_release;
  logic [1:0]               credit;

  logic                     done_valid;
  logic [5:0]               done_id;
  logic [CODE_BITS-1:0]     read_code;
  logic [31:0]              read_syndrome;
  logic [ENTRY_BITS-1:0]    return_data;
  logic [CODE_BITS-1:0]     return_code;
  logic [31:0]              return_check;
  logic [ENTRY_BITS-1:0]    decoded;
  logic                     corrected;
  logic                     uncorrectable;
  logic                     count_corrected;
  logic                     count_uncorrectable;

  logic [3:0]               row_cycle;
  logic [15:0]              refresh_interval;
  logic                     timing_write;

  logic                     cmd_valid;
  logic [CMD_WORD_BITS-1:0] cmd_word;
  logic                     cmd_ready;
  logic                     phy_cmd_valid;
  logic                     phy_cycle_toggle;
  logic [CMD_WORD_BITS-1:0] phy_cmd_word;
  logic                     phy_cmd_ready;
  logic                     phy_ret_valid;
  logic [RET_WORD_BITS-1:0] phy_ret_word;
  logic                     phy_ret_ready;
  logic                     ret_valid;
  logic [RET_WORD_BITS-1:0] ret_word;
  logic                     ret_ready;

  logic [1:0]               rs_valid;
  logic [1:0]               rs_ready;
  logic [ENTRY_BITS-1:0]    rs_data [2];
  logic [TAG_BITS-1:0]      rs_tag [2];
  logic [SLOT_BITS-1:0]     rs_slot [2];
  logic [STATUS_BITS-1:0]   rs_status [2];

  // synchronize resets
  rlc_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst)
  );

  rlc_reset_sync u_chan_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n & phy_rst_n),
    .test_mode   (test_mode),
    .rst         (chan_core_rst)
  );

  rlc_reset_sync u_chan_phy_reset_sync (
    .clk         (phy_clk),
    .rst_n_async (core_rst_n & phy_rst_n),
    .test_mode   (test_mode),
    .rst         (chan_phy_rst)
  );

  // intake
  rlc_intake #(
    .FAST_DEPTH (FAST_DEPTH)
  ) u_intake (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .rq_valid         (rq_valid),
    .rq_lane          (rq_lane),
    .rq_op            (rq_op),
    .rq_tag           (rq_tag),
    .rq_slot          (rq_slot),
    .rq_index         (rq_index),
    .rq_reg           (rq_reg),
    .rq_data          (rq_data),
    .rq_ready         (rq_ready),
    .packet_valid     (packet_valid),
    .packet_op        (packet_op),
    .packet_lane      (packet_lane),
    .packet_tag       (packet_tag),
    .packet_slot      (packet_slot),
    .packet_index     (packet_index),
    .packet_register  (packet_register),
    .packet_data      (packet_data),
    .packet_id        (packet_id),
    .hit              (hit),
    .walk_pause       (walk_pause),
    .fast_release     (fast_release),
    .window_room      (window_room),
    .window_read_room (window_read_room),
    .arrive_valid     (arrive_valid),
    .arrive_update    (arrive_update),
    .arrive_lane      (arrive_lane),
    .arrive_tag       (arrive_tag),
    .arrive_slot      (arrive_slot),
    .arrive_index     (arrive_index),
    .arrive_id        (arrive_id)
  );

  // registers
  rlc_chan_regs u_regs (
    .clk              (core_clk),
    .rst              (core_rst),
    .write_valid      (packet_valid && packet_op == OP_CFG_WRITE),
    .write_register   (packet_register),
    .write_data       (packet_data[15:0]),
    .read_register    (packet_register),
    .read_data        (packet_config),
    .corrected        (count_corrected),
    .uncorrectable    (count_uncorrectable),
    .row_cycle        (row_cycle),
    .refresh_interval (refresh_interval),
    .timing_write     (timing_write)
  );

  // shadow
  rlc_shadow u_shadow (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .packet_valid    (packet_valid),
    .packet_op       (packet_op),
    .packet_lane     (packet_lane),
    .packet_tag      (packet_tag),
    .packet_slot     (packet_slot),
    .packet_index    (packet_index),
    .packet_data     (packet_data),
    .packet_config   (packet_config),
    .packet_id       (packet_id),
    .hit             (hit),
    .walk_read_valid (walk_read_valid),
    .walk_read_id    (walk_read_id),
    .walk_read_grant (walk_read_grant),
    .walk_pause      (walk_pause),
    .walk_data_valid (walk_data_valid),
    .read_data       (shadow_data),
    .fast_valid      (fast_valid),
    .fast_lane       (fast_lane),
    .fast_tag        (fast_tag),
    .fast_slot       (fast_slot),
    .fast_data       (fast_data),
    .done_valid      (done_valid),
    .done_id         (done_id),
    .credit          (credit)
  );

  assign rs0_credit = credit[0];
  assign rs1_credit = credit[1];

  // window
  rlc_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk             (core_clk),
    .rst             (core_rst),
    .chan_rst        (chan_core_rst),
    .scan_en         (scan_en),
    .arrive_valid    (arrive_valid),
    .arrive_update   (arrive_update),
    .arrive_lane     (arrive_lane),
    .arrive_tag      (arrive_tag),
    .arrive_slot     (arrive_slot),
    .arrive_index    (arrive_index),
    .arrive_id       (arrive_id),
    .room            (window_room),
    .read_room       (window_read_room),
    .result_room     (result_room),
    .read_valid      (read_valid),
    .read_lane       (read_lane),
    .read_tag        (read_tag),
    .read_slot       (read_slot),
    .read_index      (read_index),
    .read_claim      (read_claim),
    .walk_head_valid (walk_head_valid),
    .walk_head_index (walk_head_index),
    .walk_head_id    (walk_head_id),
    .walk_start      (walk_start),
    .done_valid      (done_valid)
  );

  // encode walk data
  rlc_ecc_encode u_ecc_encode (
    .data (walk_data),
    .code (walk_code)
  );

  // bank selector
  rlc_bank_select u_bank_select (
    .clk              (core_clk),
    .rst              (core_rst),
    .chan_rst         (chan_core_rst),
    .scan_en          (scan_en),
    .hold             (retiring),
    .row_cycle        (row_cycle),
    .refresh_interval (refresh_interval),
    .phy_cycle_toggle (phy_cycle_toggle),
    .timing_write     (timing_write),
    .read_valid       (read_valid),
    .read_lane        (read_lane),
    .read_index       (read_index),
    .result_room      (result_room),
    .read_claim       (read_claim),
    .walk_head_valid  (walk_head_valid),
    .walk_head_index  (walk_head_index),
    .walk_head_id     (walk_head_id),
    .walk_start       (walk_start),
    .walk_read_valid  (walk_read_valid),
    .walk_read_id     (walk_read_id),
    .walk_read_grant  (walk_read_grant),
    .walk_data_valid  (walk_data_valid),
    .walk_read_data   (shadow_data),
    .walk_data        (walk_data),
    .walk_code        (walk_code),
    .cmd_valid        (cmd_valid),
    .cmd_word         (cmd_word),
    .cmd_ready        (cmd_ready)
  );

  // command crossing
  rlc_cmd_crossing u_cmd_crossing (
    .core_clk   (core_clk),
    .core_rst   (chan_core_rst),
    .push_valid (cmd_valid),
    .push_word  (cmd_word),
    .push_ready (cmd_ready),
    .phy_clk    (phy_clk),
    .phy_rst    (chan_phy_rst),
    .pop_valid  (phy_cmd_valid),
    .pop_word   (phy_cmd_word),
    .pop_ready  (phy_cmd_ready),
    .test_enable(scan_en)
  );

  // PHY sequencer
  rlc_phy_seq u_phy_seq (
    .phy_clk          (phy_clk),
    .phy_rst          (chan_phy_rst),
    .cycle_toggle     (phy_cycle_toggle),
    .cmd_valid        (phy_cmd_valid),
    .cmd_word         (phy_cmd_word),
    .cmd_ready        (phy_cmd_ready),
    .ret_valid        (phy_ret_valid),
    .ret_word         (phy_ret_word),
    .ret_ready        (phy_ret_ready),
    .dfi_cmd0_valid   (dfi_cmd0_valid),
    .dfi_cmd0_write   (dfi_cmd0_write),
    .dfi_cmd0_bank    (dfi_cmd0_bank),
    .dfi_cmd0_addr    (dfi_cmd0_addr),
    .dfi_cmd1_valid   (dfi_cmd1_valid),
    .dfi_cmd1_bank    (dfi_cmd1_bank),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_rddata       (dfi_rddata)
  );

  // return crossing
  rlc_ret_crossing u_ret_crossing (
    .phy_clk    (phy_clk),
    .phy_rst    (chan_phy_rst),
    .push_valid (phy_ret_valid),
    .push_word  (phy_ret_word),
    .push_ready (phy_ret_ready),
    .core_clk   (core_clk),
    .core_rst   (chan_core_rst),
    .pop_valid  (ret_valid),
    .pop_word   (ret_word),
    .pop_ready  (ret_ready),
    .test_enable(scan_en)
  );

  // recompute the check bits of read data
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      return_data[64 * k +: 64] = ret_word[RW_RD_DATA + 72 * k +: 64];
      return_check[8 * k +: 8] = return_code[72 * k + 64 +: 8];
    end
  end

  rlc_ecc_encode u_ecc_check (
    .data (return_data),
    .code (return_code)
  );

  // decode read data
  rlc_ecc_decode u_ecc_decode (
    .code          (read_code),
    .syndrome      (read_syndrome),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // return
  assign rs_ready = {rs1_ready, rs0_ready};

  rlc_return #(
    .FAST_DEPTH   (FAST_DEPTH),
    .RESULT_DEPTH (RESULT_DEPTH),
    .POOL_DEPTH   (POOL_DEPTH)
  ) u_return (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .chan_rst            (chan_core_rst),
    .scan_en             (scan_en),
    .fast_valid          (fast_valid),
    .fast_lane           (fast_lane),
    .fast_tag            (fast_tag),
    .fast_slot           (fast_slot),
    .fast_data           (fast_data),
    .fast_release        (fast_release),
    .issue_valid         (read_claim),
    .issue_lane          (read_lane),
    .issue_tag           (read_tag),
    .issue_slot          (read_slot),
    .result_room         (result_room),
    .retiring            (retiring),
    .ret_valid           (ret_valid),
    .ret_word            (ret_word),
    .ret_ready           (ret_ready),
    .ret_check           (return_check),
    .code                (read_code),
    .syndrome            (read_syndrome),
    .decoded             (decoded),
    .corrected           (corrected),
    .uncorrectable       (uncorrectable),
    .done_valid          (done_valid),
    .done_id             (done_id),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable),
    .rs_valid            (rs_valid),
    .rs_ready            (rs_ready),
    .rs_data             (rs_data),
    .rs_tag              (rs_tag),
    .rs_slot             (rs_slot),
    .rs_status           (rs_status)
  );

  // drive result lanes
  assign rs0_valid = rs_valid[0];
  assign rs0_data = rs_data[0];
  assign rs0_tag = rs_tag[0];
  assign rs0_slot = rs_slot[0];
  assign rs0_status = rs_status[0];
  assign rs1_valid = rs_valid[1];
  assign rs1_data = rs_data[1];
  assign rs1_tag = rs_tag[1];
  assign rs1_slot = rs_slot[1];
  assign rs1_status = rs_status[1];

  assign scan_out = '0;

  // check the parameter
  initial begin
    assert (WINDOW_DEPTH >= 12 && WINDOW_DEPTH <= 56) else $error("WINDOW_DEPTH out of range");
  end

endmodule
