// Lookup controller top level
module rlc_top
  import rlc_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           phy_clk0,
  input  logic                           phy_clk1,
  input  logic                           phy_clk2,
  input  logic                           phy_clk3,
  input  logic                           phy_rst_n0,
  input  logic                           phy_rst_n1,
  input  logic                           phy_rst_n2,
  input  logic                           phy_rst_n3,

  // request lanes
  input  logic                           req0_valid,
  output logic                           req0_ready,
  input  logic [FLIT_BITS-1:0]           req0_data,
  input  logic                           req1_valid,
  output logic                           req1_ready,
  input  logic [FLIT_BITS-1:0]           req1_data,

  // result lanes
  output logic                           res0_valid,
  input  logic                           res0_ready,
  output logic [ENTRY_BITS-1:0]          res0_data,
  output logic [TAG_BITS-1:0]            res0_tag,
  output logic [STATUS_BITS-1:0]         res0_status,
  output logic                           res1_valid,
  input  logic                           res1_ready,
  output logic [ENTRY_BITS-1:0]          res1_data,
  output logic [TAG_BITS-1:0]            res1_tag,
  output logic [STATUS_BITS-1:0]         res1_status,

  // channel 0 port
  output logic                           dfi0_cmd0_valid,
  output logic                           dfi0_cmd0_write,
  output logic [3:0]                     dfi0_cmd0_bank,
  output logic [CHAN_INDEX_BITS-1:0]     dfi0_cmd0_addr,
  output logic                           dfi0_cmd1_valid,
  output logic [3:0]                     dfi0_cmd1_bank,
  output logic [CODE_BITS-1:0]           dfi0_wrdata,
  input  logic                           dfi0_rddata_valid,
  input  logic [CODE_BITS-1:0]           dfi0_rddata,

  // channel 1 port
  output logic                           dfi1_cmd0_valid,
  output logic                           dfi1_cmd0_write,
  output logic [3:0]                     dfi1_cmd0_bank,
  output logic [CHAN_INDEX_BITS-1:0]     dfi1_cmd0_addr,
  output logic                           dfi1_cmd1_valid,
  output logic [3:0]                     dfi1_cmd1_bank,
  output logic [CODE_BITS-1:0]           dfi1_wrdata,
  input  logic                           dfi1_rddata_valid,
  input  logic [CODE_BITS-1:0]           dfi1_rddata,

  // channel 2 port
  output logic                           dfi2_cmd0_valid,
  output logic                           dfi2_cmd0_write,
  output logic [3:0]                     dfi2_cmd0_bank,
  output logic [CHAN_INDEX_BITS-1:0]     dfi2_cmd0_addr,
  output logic                           dfi2_cmd1_valid,
  output logic [3:0]                     dfi2_cmd1_bank,
  output logic [CODE_BITS-1:0]           dfi2_wrdata,
  input  logic                           dfi2_rddata_valid,
  input  logic [CODE_BITS-1:0]           dfi2_rddata,

  // channel 3 port
  output logic                           dfi3_cmd0_valid,
  output logic                           dfi3_cmd0_write,
  output logic [3:0]                     dfi3_cmd0_bank,
  output logic [CHAN_INDEX_BITS-1:0]     dfi3_cmd0_addr,
  output logic                           dfi3_cmd1_valid,
  output logic [3:0]                     dfi3_cmd1_bank,
  output logic [CODE_BITS-1:0]           dfi3_wrdata,
  input  logic                           dfi3_rddata_valid,
  input  logic [CODE_BITS-1:0]           dfi3_rddata,

  // test
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [ALL_SCAN_CHAINS-1:0]     scan_in,
  output logic [ALL_SCAN_CHAINS-1:0]     scan_out
);

  // Synchronize core reset
  logic rst;

  rlc_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst         (rst)
  );

  // Tie off top scan chains
  // The top's own chains are stitched after placement, so their outputs are tied low here.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // Take packets from both lanes
  logic [1:0]                      slot_release;
  logic [1:0]                      push_valid;
  logic [1:0][1:0]                 push_channel;
  logic [1:0][1:0]                 push_op;
  logic [1:0][TAG_BITS-1:0]        push_tag;
  logic [1:0][SLOT_BITS-1:0]       push_slot;
  logic [1:0][CHAN_INDEX_BITS-1:0] push_index;
  logic [1:0][3:0]                 push_register;
  logic [1:0][ENTRY_BITS-1:0]      push_data;
  logic [1:0][3:0]                 queue_space;
  logic [1:0][3:0]                 data_space;
  logic [1:0][3:0]                 credit_space;
  logic [1:0]                      held_sent;
  logic [1:0][3:0]                 register_address;
  logic [1:0]                      register_write;
  logic [1:0][31:0]                register_write_data;
  logic [1:0][31:0]                register_read_data;
  logic [1:0]                      bad_request;
  logic [1:0]                      local_valid;
  logic [1:0]                      local_ready;
  logic [1:0][SLOT_BITS-1:0]       local_slot;
  logic [1:0][TAG_BITS-1:0]        local_tag;
  logic [1:0][STATUS_BITS-1:0]     local_status;
  logic [1:0][31:0]                local_data;

  rlc_lane_intake u_lane0 (
    .clk                 (core_clk),
    .rst                 (rst),
    .req_valid           (req0_valid),
    .req_ready           (req0_ready),
    .req_data            (req0_data),
    .slot_release        (slot_release[0]),
    .queue_space         (queue_space[0]),
    .data_space          (data_space[0]),
    .credit_space        (credit_space[0]),
    .held_sent           (held_sent[0]),
    .push_valid          (push_valid[0]),
    .push_channel        (push_channel[0]),
    .push_op             (push_op[0]),
    .push_tag            (push_tag[0]),
    .push_slot           (push_slot[0]),
    .push_index          (push_index[0]),
    .push_register       (push_register[0]),
    .push_data           (push_data[0]),
    .register_address    (register_address[0]),
    .register_write      (register_write[0]),
    .register_write_data (register_write_data[0]),
    .register_read_data  (register_read_data[0]),
    .bad_request         (bad_request[0]),
    .local_valid         (local_valid[0]),
    .local_ready         (local_ready[0]),
    .local_slot          (local_slot[0]),
    .local_tag           (local_tag[0]),
    .local_status        (local_status[0]),
    .local_data          (local_data[0])
  );

  rlc_lane_intake u_lane1 (
    .clk                 (core_clk),
    .rst                 (rst),
    .req_valid           (req1_valid),
    .req_ready           (req1_ready),
    .req_data            (req1_data),
    .slot_release        (slot_release[1]),
    .queue_space         (queue_space[1]),
    .data_space          (data_space[1]),
    .credit_space        (credit_space[1]),
    .held_sent           (held_sent[1]),
    .push_valid          (push_valid[1]),
    .push_channel        (push_channel[1]),
    .push_op             (push_op[1]),
    .push_tag            (push_tag[1]),
    .push_slot           (push_slot[1]),
    .push_index          (push_index[1]),
    .push_register       (push_register[1]),
    .push_data           (push_data[1]),
    .register_address    (register_address[1]),
    .register_write      (register_write[1]),
    .register_write_data (register_write_data[1]),
    .register_read_data  (register_read_data[1]),
    .bad_request         (bad_request[1]),
    .local_valid         (local_valid[1]),
    .local_ready         (local_ready[1]),
    .local_slot          (local_slot[1]),
    .local_tag           (local_tag[1]),
    .local_status        (local_status[1]),
    .local_data          (local_data[1])
  );

  // Keep top registers
  rlc_top_regs u_regs (
    .clk         (core_clk),
    .rst         (rst),
    .address     (register_address),
    .write       (register_write),
    .write_data  (register_write_data),
    .read_data   (register_read_data),
    .bad_request (bad_request)
  );

  // Steer packets to partitions
  logic [1:0][3:0]                 credit_return;
  logic [3:0]                      rq_valid;
  logic [3:0]                      rq_lane;
  logic [3:0][1:0]                 rq_ready;
  logic [3:0][1:0]                 rq_op;
  logic [3:0][TAG_BITS-1:0]        rq_tag;
  logic [3:0][SLOT_BITS-1:0]       rq_slot;
  logic [3:0][CHAN_INDEX_BITS-1:0] rq_index;
  logic [3:0][3:0]                 rq_reg;
  logic [3:0][ENTRY_BITS-1:0]      rq_data;

  rlc_steering u_steering (
    .clk           (core_clk),
    .rst           (rst),
    .push_valid    (push_valid),
    .push_channel  (push_channel),
    .push_op       (push_op),
    .push_tag      (push_tag),
    .push_slot     (push_slot),
    .push_index    (push_index),
    .push_register (push_register),
    .push_data     (push_data),
    .queue_space   (queue_space),
    .data_space    (data_space),
    .credit_space  (credit_space),
    .held_sent     (held_sent),
    .credit_return (credit_return),
    .rq_valid      (rq_valid),
    .rq_lane       (rq_lane),
    .rq_ready      (rq_ready),
    .rq_op         (rq_op),
    .rq_tag        (rq_tag),
    .rq_slot       (rq_slot),
    .rq_index      (rq_index),
    .rq_reg        (rq_reg),
    .rq_data       (rq_data)
  );

  // Gather partition results by lane
  logic [1:0][3:0]                  rs_valid;
  logic [1:0][3:0]                  rs_ready;
  logic [1:0][3:0][ENTRY_BITS-1:0]  rs_data;
  logic [1:0][3:0][TAG_BITS-1:0]    rs_tag;
  logic [1:0][3:0][SLOT_BITS-1:0]   rs_slot;
  logic [1:0][3:0][STATUS_BITS-1:0] rs_status;
  logic [1:0][3:0]                  rs_credit;
  logic [1:0][3:0]                  stage_valid;
  logic [1:0][3:0][ENTRY_BITS-1:0]  stage_data;
  logic [1:0][3:0][TAG_BITS-1:0]    stage_tag;
  logic [1:0][3:0][SLOT_BITS-1:0]   stage_slot;
  logic [1:0][3:0][STATUS_BITS-1:0] stage_status;

  // Serve channel 0
  rlc_chan u_chan0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .phy_clk          (phy_clk0),
    .phy_rst_n        (phy_rst_n0),
    .rq_valid         (rq_valid[0]),
    .rq_lane          (rq_lane[0]),
    .rq_ready         (rq_ready[0]),
    .rq_op            (rq_op[0]),
    .rq_tag           (rq_tag[0]),
    .rq_slot          (rq_slot[0]),
    .rq_index         (rq_index[0]),
    .rq_reg           (rq_reg[0]),
    .rq_data          (rq_data[0]),
    .rs0_valid        (rs_valid[0][0]),
    .rs0_ready        (rs_ready[0][0]),
    .rs0_data         (rs_data[0][0]),
    .rs0_tag          (rs_tag[0][0]),
    .rs0_slot         (rs_slot[0][0]),
    .rs0_status       (rs_status[0][0]),
    .rs0_credit       (rs_credit[0][0]),
    .rs1_valid        (rs_valid[1][0]),
    .rs1_ready        (rs_ready[1][0]),
    .rs1_data         (rs_data[1][0]),
    .rs1_tag          (rs_tag[1][0]),
    .rs1_slot         (rs_slot[1][0]),
    .rs1_status       (rs_status[1][0]),
    .rs1_credit       (rs_credit[1][0]),
    .dfi_cmd0_valid   (dfi0_cmd0_valid),
    .dfi_cmd0_write   (dfi0_cmd0_write),
    .dfi_cmd0_bank    (dfi0_cmd0_bank),
    .dfi_cmd0_addr    (dfi0_cmd0_addr),
    .dfi_cmd1_valid   (dfi0_cmd1_valid),
    .dfi_cmd1_bank    (dfi0_cmd1_bank),
    .dfi_wrdata       (dfi0_wrdata),
    .dfi_rddata_valid (dfi0_rddata_valid),
    .dfi_rddata       (dfi0_rddata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 0 * CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 0 * CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS])
  );

  // Serve channel 1
  rlc_chan u_chan1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .phy_clk          (phy_clk1),
    .phy_rst_n        (phy_rst_n1),
    .rq_valid         (rq_valid[1]),
    .rq_lane          (rq_lane[1]),
    .rq_ready         (rq_ready[1]),
    .rq_op            (rq_op[1]),
    .rq_tag           (rq_tag[1]),
    .rq_slot          (rq_slot[1]),
    .rq_index         (rq_index[1]),
    .rq_reg           (rq_reg[1]),
    .rq_data          (rq_data[1]),
    .rs0_valid        (rs_valid[0][1]),
    .rs0_ready        (rs_ready[0][1]),
    .rs0_data         (rs_data[0][1]),
    .rs0_tag          (rs_tag[0][1]),
    .rs0_slot         (rs_slot[0][1]),
    .rs0_status       (rs_status[0][1]),
    .rs0_credit       (rs_credit[0][1]),
    .rs1_valid        (rs_valid[1][1]),
    .rs1_ready        (rs_ready[1][1]),
    .rs1_data         (rs_data[1][1]),
    .rs1_tag          (rs_tag[1][1]),
    .rs1_slot         (rs_slot[1][1]),
    .rs1_status       (rs_status[1][1]),
    .rs1_credit       (rs_credit[1][1]),
    .dfi_cmd0_valid   (dfi1_cmd0_valid),
    .dfi_cmd0_write   (dfi1_cmd0_write),
    .dfi_cmd0_bank    (dfi1_cmd0_bank),
    .dfi_cmd0_addr    (dfi1_cmd0_addr),
    .dfi_cmd1_valid   (dfi1_cmd1_valid),
    .dfi_cmd1_bank    (dfi1_cmd1_bank),
    .dfi_wrdata       (dfi1_wrdata),
    .dfi_rddata_valid (dfi1_rddata_valid),
    .dfi_rddata       (dfi1_rddata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 1 * CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 1 * CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS])
  );

  // Serve channel 2
  rlc_chan u_chan2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .phy_clk          (phy_clk2),
    .phy_rst_n        (phy_rst_n2),
    .rq_valid         (rq_valid[2]),
    .rq_lane          (rq_lane[2]),
    .rq_ready         (rq_ready[2]),
    .rq_op            (rq_op[2]),
    .rq_tag           (rq_tag[2]),
    .rq_slot          (rq_slot[2]),
    .rq_index         (rq_index[2]),
    .rq_reg           (rq_reg[2]),
    .rq_data          (rq_data[2]),
    .rs0_valid        (rs_valid[0][2]),
    .rs0_ready        (rs_ready[0][2]),
    .rs0_data         (rs_data[0][2]),
    .rs0_tag          (rs_tag[0][2]),
    .rs0_slot         (rs_slot[0][2]),
    .rs0_status       (rs_status[0][2]),
    .rs0_credit       (rs_credit[0][2]),
    .rs1_valid        (rs_valid[1][2]),
    .rs1_ready        (rs_ready[1][2]),
    .rs1_data         (rs_data[1][2]),
    .rs1_tag          (rs_tag[1][2]),
    .rs1_slot         (rs_slot[1][2]),
    .rs1_status       (rs_status[1][2]),
    .rs1_credit       (rs_credit[1][2]),
    .dfi_cmd0_valid   (dfi2_cmd0_valid),
    .dfi_cmd0_write   (dfi2_cmd0_write),
    .dfi_cmd0_bank    (dfi2_cmd0_bank),
    .dfi_cmd0_addr    (dfi2_cmd0_addr),
    .dfi_cmd1_valid   (dfi2_cmd1_valid),
    .dfi_cmd1_bank    (dfi2_cmd1_bank),
    .dfi_wrdata       (dfi2_wrdata),
    .dfi_rddata_valid (dfi2_rddata_valid),
    .dfi_rddata       (dfi2_rddata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 2 * CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 2 * CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS])
  );

  // Serve channel 3
  rlc_chan u_chan3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .phy_clk          (phy_clk3),
    .phy_rst_n        (phy_rst_n3),
    .rq_valid         (rq_valid[3]),
    .rq_lane          (rq_lane[3]),
    .rq_ready         (rq_ready[3]),
    .rq_op            (rq_op[3]),
    .rq_tag           (rq_tag[3]),
    .rq_slot          (rq_slot[3]),
    .rq_index         (rq_index[3]),
    .rq_reg           (rq_reg[3]),
    .rq_data          (rq_data[3]),
    .rs0_valid        (rs_valid[0][3]),
    .rs0_ready        (rs_ready[0][3]),
    .rs0_data         (rs_data[0][3]),
    .rs0_tag          (rs_tag[0][3]),
    .rs0_slot         (rs_slot[0][3]),
    .rs0_status       (rs_status[0][3]),
    .rs0_credit       (rs_credit[0][3]),
    .rs1_valid        (rs_valid[1][3]),
    .rs1_ready        (rs_ready[1][3]),
    .rs1_data         (rs_data[1][3]),
    .rs1_tag          (rs_tag[1][3]),
    .rs1_slot         (rs_slot[1][3]),
    .rs1_status       (rs_status[1][3]),
    .rs1_credit       (rs_credit[1][3]),
    .dfi_cmd0_valid   (dfi3_cmd0_valid),
    .dfi_cmd0_write   (dfi3_cmd0_write),
    .dfi_cmd0_bank    (dfi3_cmd0_bank),
    .dfi_cmd0_addr    (dfi3_cmd0_addr),
    .dfi_cmd1_valid   (dfi3_cmd1_valid),
    .dfi_cmd1_bank    (dfi3_cmd1_bank),
    .dfi_wrdata       (dfi3_wrdata),
    .dfi_rddata_valid (dfi3_rddata_valid),
    .dfi_rddata       (dfi3_rddata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 3 * CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 3 * CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS])
  );

  // Capture results beside each partition
  rlc_result_stage u_result_chan0_lane0 (
    .clk          (core_clk),
    .rst          (rst),
    .rs_valid     (rs_valid[0][0]),
    .rs_ready     (rs_ready[0][0]),
    .rs_data      (rs_data[0][0]),
    .rs_tag       (rs_tag[0][0]),
    .rs_slot      (rs_slot[0][0]),
    .rs_status    (rs_status[0][0]),
    .rs_credit    (rs_credit[0][0]),
    .stage_valid  (stage_valid[0][0]),
    .stage_data   (stage_data[0][0]),
    .stage_tag    (stage_tag[0][0]),
    .stage_slot   (stage_slot[0][0]),
    .stage_status (stage_status[0][0]),
    .stage_credit (credit_return[0][0])
  );

  rlc_result_stage u_result_chan0_lane1 (
    .clk          (core_clk),
    .rst          (rst),
    .rs_valid     (rs_valid[1][0]),
    .rs_ready     (rs_ready[1][0]),
    .rs_data      (rs_data[1][0]),
    .rs_tag       (rs_tag[1][0]),
    .rs_slot      (rs_slot[1][0]),
    .rs_status    (rs_status[1][0]),
    .rs_credit    (rs_credit[1][0]),
    .stage_valid  (stage_valid[1][0]),
    .stage_data   (stage_data[1][0]),
    .stage_tag    (stage_tag[1][0]),
    .stage_slot   (stage_slot[1][0]),
    .stage_status (stage_status[1][0]),
    .stage_credit (credit_return[1][0])
  );

  rlc_result_stage u_result_chan1_lane0 (
    .clk          (core_clk),
    .rst          (rst),
    .rs_valid     (rs_valid[0][1]),
    .rs_ready     (rs_ready[0][1]),
    .rs_data      (rs_data[0][1]),
    .rs_tag       (rs_tag[0][1]),
    .rs_slot      (rs_slot[0][1]),
    .rs_status    (rs_status[0][1]),
    .rs_credit    (rs_credit[0][1]),
    .stage_valid  (stage_valid[0][1]),
    .stage_data   (stage_data[0][1]),
    .stage_tag    (stage_tag[0][1]),
    .stage_slot   (stage_slot[0][1]),
    .stage_status (stage_status[0][1]),
    .stage_credit (credit_return[0][1])
  );

  rlc_result_stage u_result_chan1_lane1 (
    .clk          (core_clk),
    .rst          (rst),
    .rs_valid     (rs_valid[1][1]),
    .rs_ready     (rs_ready[1][1]),
    .rs_data      (rs_data[1][1]),
    .rs_tag       (rs_tag[1][1]),
    .rs_slot      (rs_slot[1][1]),
    .rs_status    (rs_status[1][1]),
    .rs_credit    (rs_credit[1][1]),
    .stage_valid  (stage_valid[1][1]),
    .stage_data   (stage_data[1][1]),
    .stage_tag    (stage_tag[1][1]),
    .stage_slot   (stage_slot[1][1]),
    .stage_status (stage_status[1][1]),
    .stage_credit (credit_return[1][1])
  );

  rlc_result_stage u_result_chan2_lane0 (
    .clk          (core_clk),
    .rst          (rst),
    .rs_valid     (rs_valid[0][2]),
    .rs_ready     (rs_ready[0][2]),
    .rs_data      (rs_data[0][2]),
    .rs_tag       (rs_tag[0][2]),
    .rs_slot      (rs_slot[0][2]),
    .rs_status    (rs_status[0][2]),
    .rs_credit    (rs_credit[0][2]),
    .stage_valid  (stage_valid[0][2]),
    .stage_data   (stage_data[0][2]),
    .stage_tag    (stage_tag[0][2]),
    .stage_slot   (stage_slot[0][2]),
    .stage_status (stage_status[0][2]),
    .stage_credit (credit_return[0][2])
  );

  rlc_result_stage u_result_chan2_lane1 (
    .clk          (core_clk),
    .rst          (rst),
    .rs_valid     (rs_valid[1][2]),
    .rs_ready     (rs_ready[1][2]),
    .rs_data      (rs_data[1][2]),
    .rs_tag       (rs_tag[1][2]),
    .rs_slot      (rs_slot[1][2]),
    .rs_status    (rs_status[1][2]),
    .rs_credit    (rs_credit[1][2]),
    .stage_valid  (stage_valid[1][2]),
    .stage_data   (stage_data[1][2]),
    .stage_tag    (stage_tag[1][2]),
    .stage_slot   (stage_slot[1][2]),
    .stage_status (stage_status[1][2]),
    .stage_credit (credit_return[1][2])
  );

  rlc_result_stage u_result_chan3_lane0 (
    .clk          (core_clk),
    .rst          (rst),
    .rs_valid     (rs_valid[0][3]),
    .rs_ready     (rs_ready[0][3]),
    .rs_data      (rs_data[0][3]),
    .rs_tag       (rs_tag[0][3]),
    .rs_slot      (rs_slot[0][3]),
    .rs_status    (rs_status[0][3]),
    .rs_credit    (rs_credit[0][3]),
    .stage_valid  (stage_valid[0][3]),
    .stage_data   (stage_data[0][3]),
    .stage_tag    (stage_tag[0][3]),
    .stage_slot   (stage_slot[0][3]),
    .stage_status (stage_status[0][3]),
    .stage_credit (credit_return[0][3])
  );

  rlc_result_stage u_result_chan3_lane1 (
    .clk          (core_clk),
    .rst          (rst),
    .rs_valid     (rs_valid[1][3]),
    .rs_ready     (rs_ready[1][3]),
    .rs_data      (rs_data[1][3]),
    .rs_tag       (rs_tag[1][3]),
    .rs_slot      (rs_slot[1][3]),
    .rs_status    (rs_status[1][3]),
    .rs_credit    (rs_credit[1][3]),
    .stage_valid  (stage_valid[1][3]),
    .stage_data   (stage_data[1][3]),
    .stage_tag    (stage_tag[1][3]),
    .stage_slot   (stage_slot[1][3]),
    .stage_status (stage_status[1][3]),
    .stage_credit (credit_return[1][3])
  );

  // Return results in lane order
  logic [1:0]                  head_valid;
  logic [1:0]                  head_bypass;
  logic [1:0][ENTRY_BITS-1:0]  head_data;
  logic [1:0][TAG_BITS-1:0]    head_tag;
  logic [1:0][STATUS_BITS-1:0] head_status;
  logic [1:0]                  held_valid;
  logic [1:0]                  held_take;
  logic [1:0][SLOT_BITS-1:0]   held_slot;
  logic [1:0][ENTRY_BITS-1:0]  held_data;
  logic [1:0][TAG_BITS-1:0]    held_tag;
  logic [1:0][STATUS_BITS-1:0] held_status;
  logic [1:0]                  arrival_head;
  logic [1:0][ENTRY_BITS-1:0]  arrival_data;
  logic [1:0][TAG_BITS-1:0]    arrival_tag;
  logic [1:0][STATUS_BITS-1:0] arrival_status;
  logic [1:0][SLOT_BITS-1:0]   head_slot;

  rlc_xbar u_xbar0 (
    .clk            (core_clk),
    .rst            (rst),
    .stage_valid    (stage_valid[0]),
    .stage_data     (stage_data[0]),
    .stage_tag      (stage_tag[0]),
    .stage_slot     (stage_slot[0]),
    .stage_status   (stage_status[0]),
    .rs_ready       (rs_ready[0]),
    .head_slot      (head_slot[0]),
    .head_valid     (head_valid[0]),
    .head_bypass    (head_bypass[0]),
    .head_data      (head_data[0]),
    .head_tag       (head_tag[0]),
    .head_status    (head_status[0]),
    .held_valid     (held_valid[0]),
    .held_take      (held_take[0]),
    .held_slot      (held_slot[0]),
    .held_data      (held_data[0]),
    .held_tag       (held_tag[0]),
    .held_status    (held_status[0]),
    .arrival_head   (arrival_head[0]),
    .arrival_data   (arrival_data[0]),
    .arrival_tag    (arrival_tag[0]),
    .arrival_status (arrival_status[0])
  );

  rlc_xbar u_xbar1 (
    .clk            (core_clk),
    .rst            (rst),
    .stage_valid    (stage_valid[1]),
    .stage_data     (stage_data[1]),
    .stage_tag      (stage_tag[1]),
    .stage_slot     (stage_slot[1]),
    .stage_status   (stage_status[1]),
    .rs_ready       (rs_ready[1]),
    .head_slot      (head_slot[1]),
    .head_valid     (head_valid[1]),
    .head_bypass    (head_bypass[1]),
    .head_data      (head_data[1]),
    .head_tag       (head_tag[1]),
    .head_status    (head_status[1]),
    .held_valid     (held_valid[1]),
    .held_take      (held_take[1]),
    .held_slot      (held_slot[1]),
    .held_data      (held_data[1]),
    .held_tag       (held_tag[1]),
    .held_status    (held_status[1]),
    .arrival_head   (arrival_head[1]),
    .arrival_data   (arrival_data[1]),
    .arrival_tag    (arrival_tag[1]),
    .arrival_status (arrival_status[1])
  );

  rlc_rob u_rob0 (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .head_valid     (head_valid[0]),
    .head_bypass    (head_bypass[0]),
    .head_data      (head_data[0]),
    .head_tag       (head_tag[0]),
    .head_status    (head_status[0]),
    .held_valid     (held_valid[0]),
    .held_take      (held_take[0]),
    .held_slot      (held_slot[0]),
    .held_data      (held_data[0]),
    .held_tag       (held_tag[0]),
    .held_status    (held_status[0]),
    .arrival_head   (arrival_head[0]),
    .arrival_data   (arrival_data[0]),
    .arrival_tag    (arrival_tag[0]),
    .arrival_status (arrival_status[0]),
    .local_valid    (local_valid[0]),
    .local_ready    (local_ready[0]),
    .local_slot     (local_slot[0]),
    .local_tag      (local_tag[0]),
    .local_status   (local_status[0]),
    .local_data     (local_data[0]),
    .head_slot      (head_slot[0]),
    .slot_release   (slot_release[0]),
    .res_valid      (res0_valid),
    .res_ready      (res0_ready),
    .res_data       (res0_data),
    .res_tag        (res0_tag),
    .res_status     (res0_status)
  );

  rlc_rob u_rob1 (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .head_valid     (head_valid[1]),
    .head_bypass    (head_bypass[1]),
    .head_data      (head_data[1]),
    .head_tag       (head_tag[1]),
    .head_status    (head_status[1]),
    .held_valid     (held_valid[1]),
    .held_take      (held_take[1]),
    .held_slot      (held_slot[1]),
    .held_data      (held_data[1]),
    .held_tag       (held_tag[1]),
    .held_status    (held_status[1]),
    .arrival_head   (arrival_head[1]),
    .arrival_data   (arrival_data[1]),
    .arrival_tag    (arrival_tag[1]),
    .arrival_status (arrival_status[1]),
    .local_valid    (local_valid[1]),
    .local_ready    (local_ready[1]),
    .local_slot     (local_slot[1]),
    .local_tag      (local_tag[1]),
    .local_status   (local_status[1]),
    .local_data     (local_data[1]),
    .head_slot      (head_slot[1]),
    .slot_release   (slot_release[1]),
    .res_valid      (res1_valid),
    .res_ready      (res1_ready),
    .res_data       (res1_data),
    .res_tag        (res1_tag),
    .res_status     (res1_status)
  );

endmodule
