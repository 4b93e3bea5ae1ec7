// Packet intake
module rlc_intake
  import rlc_pkg::*;
#(
  parameter int FAST_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  rq_valid,
  input  logic                  rq_lane,
  input  logic [1:0]            rq_op,
  input  logic [TAG_BITS-1:0]   rq_tag,
  input  logic [SLOT_BITS-1:0]  rq_slot,
  input  logic [17:0]           rq_index,
  input  logic [3:0]            rq_reg,
  input  logic [ENTRY_BITS-1:0] rq_data,
  output logic [1:0]            rq_ready,
  output logic                  packet_valid,
  output logic [1:0]            packet_op,
  output logic                  packet_lane,
  output logic [TAG_BITS-1:0]   packet_tag,
  output logic [SLOT_BITS-1:0]  packet_slot,
  output logic [17:0]           packet_index,
  output logic [3:0]            packet_register,
  output logic [ENTRY_BITS-1:0] packet_data,
  input  logic [5:0]            packet_id,
  input  logic                  hit,
  input  logic                  walk_pause,
  input  logic [1:0]            fast_release,
  input  logic                  window_room,
  input  logic [1:0]            window_read_room,
  output logic                  arrive_valid,
  output logic                  arrive_update,
  output logic                  arrive_lane,
  output logic [TAG_BITS-1:0]   arrive_tag,
  output logic [SLOT_BITS-1:0]  arrive_slot,
  output logic [17:0]           arrive_index,
  output logic [5:0]            arrive_id
);

  localparam int REGION_ENTRIES = 64;
  localparam int FAST_BITS = $clog2(FAST_DEPTH + 1);

  // descriptor fields
  localparam int D_UPDATE = 0;
  localparam int D_TAG = 1;
  localparam int D_SLOT = 17;
  localparam int D_INDEX = 24;
  localparam int D_ID = 42;
  localparam int D_MARK = 48;
  localparam int D_BITS = 55;

  logic                 accept;
  logic                 packet_clock;
  logic [6:0]           region_used [2];
  logic [6:0]           region_next [2];
  logic [FAST_BITS-1:0] fast_used [2];
  logic [FAST_BITS-1:0] fast_next [2];
  logic [6:0]           region_kept [2];
  logic [FAST_BITS-1:0] fast_kept [2];
  logic [2:0]           region_room [2];
  logic [2:0]           fast_room [2];
  logic [1:0]           region_take;
  logic [1:0]           fast_take;
  logic [1:0]           region_ready;
  logic [1:0]           fast_ready_kept;
  logic [1:0]           fast_ready_released;
  logic [1:0]           ready_next;

  logic                 descriptor_valid;
  logic                 descriptor_lane;
  logic [D_MARK-1:0]    descriptor;
  logic                 queue_write;
  logic [1:0]           region_empty;
  logic                 direct;
  logic [D_BITS-1:0]    queue_word;

  logic [6:0]           write_pointer [2];
  logic [6:0]           read_pointer [2];
  logic [1:0]           prefetch_count [2];
  logic [D_BITS-1:0]    prefetch [2][2];
  logic                 inflight;
  logic                 inflight_region;
  logic [1:0]           read_want;
  logic                 read_region;
  logic                 read_go;
  logic                 read_turn;
  // Bits above the descriptor are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]          queue_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]           admitted [2];
  logic [1:0]           head_valid;
  logic [1:0]           head_update;
  logic [6:0]           head_mark [2];
  logic [6:0]           mark_distance [2];
  logic [6:0]           occupancy [2];
  logic [1:0]           eligible;
  logic [1:0]           admit;
  logic                 admit_region;
  logic                 admit_turn;

  // register the packet
  assign accept = rq_valid && rq_ready[rq_lane];

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= accept;
    end
  end

  rlc_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (packet_clock)
  );

  always_ff @(posedge packet_clock) begin
    packet_op <= rq_op;
    packet_lane <= rq_lane;
    packet_tag <= rq_tag;
    packet_slot <= rq_slot;
    packet_index <= rq_index;
    packet_register <= rq_reg;
    packet_data <= rq_data;
  end

  // build the queue descriptor
  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= packet_valid && (packet_op == OP_LOOKUP || packet_op == OP_UPDATE);
    end
  end

  always_ff @(posedge clk) begin
    descriptor_lane <= packet_lane;
    descriptor[D_UPDATE] <= packet_op == OP_UPDATE;
    descriptor[D_TAG +: TAG_BITS] <= packet_tag;
    descriptor[D_SLOT +: SLOT_BITS] <= packet_slot;
    descriptor[D_INDEX +: 18] <= packet_index;
    descriptor[D_ID +: 6] <= packet_id;
  end

  assign queue_write = descriptor_valid && (descriptor[D_UPDATE] || !hit);
  assign queue_word = {write_pointer[!descriptor_lane], descriptor};

  // Reserve room and drive ready. The accepted packet, the admission and
  // the result release come late in the cycle, so each count is prepared
  // for every case ahead of them and they only select at the end.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      region_take[l] = accept && rq_lane == l[0] && (rq_op == OP_LOOKUP || rq_op == OP_UPDATE);
      fast_take[l] = accept && rq_lane == l[0] && (rq_op == OP_LOOKUP || rq_op == OP_CFG_READ);
      region_kept[l] = region_used[l];
      fast_kept[l] = fast_used[l];
      if (descriptor_valid && descriptor_lane == l[0] && !descriptor[D_UPDATE] && hit) begin
        region_kept[l] = region_kept[l] - 7'd1;
      end
      if (descriptor_valid && descriptor_lane == l[0] && !descriptor[D_UPDATE] && !hit) begin
        fast_kept[l] = fast_kept[l] - FAST_BITS'(1);
      end
      region_room[l] = {1'b1, region_kept[l] < 7'(REGION_ENTRIES), region_kept[l] < 7'(REGION_ENTRIES - 1)};
      fast_room[l] = {fast_kept[l] <= FAST_BITS'(FAST_DEPTH), fast_kept[l] < FAST_BITS'(FAST_DEPTH), fast_kept[l] < FAST_BITS'(FAST_DEPTH - 1)};
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (region_take[l] && !admit[l]) begin
        region_next[l] = region_kept[l] + 7'd1;
        region_ready[l] = region_room[l][0];
      end else if (!region_take[l] && admit[l]) begin
        region_next[l] = region_kept[l] - 7'd1;
        region_ready[l] = region_room[l][2];
      end else begin
        region_next[l] = region_kept[l];
        region_ready[l] = region_room[l][1];
      end
      if (fast_take[l] && !fast_release[l]) begin
        fast_next[l] = fast_kept[l] + FAST_BITS'(1);
      end else if (!fast_take[l] && fast_release[l]) begin
        fast_next[l] = fast_kept[l] - FAST_BITS'(1);
      end else begin
        fast_next[l] = fast_kept[l];
      end
      fast_ready_kept[l] = fast_take[l] ? fast_room[l][0] : fast_room[l][1];
      fast_ready_released[l] = fast_take[l] ? fast_room[l][1] : fast_room[l][2];
    end
  end

  // Let the result release, which follows rs_ready, select last. Hold both
  // lanes for one cycle when a walk read has waited two cycles, so that the
  // shadow port is free for it three cycles later.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      ready_next[l] = region_ready[l] && (fast_release[l] ? fast_ready_released[l] : fast_ready_kept[l]) && !walk_pause;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (rst) begin
        region_used[l] <= '0;
        fast_used[l] <= '0;
        rq_ready[l] <= 1'b0;
      end else begin
        region_used[l] <= region_next[l];
        fast_used[l] <= fast_next[l];
        rq_ready[l] <= ready_next[l];
      end
    end
  end

  // Pass a descriptor straight to the heads when its region holds nothing
  // else, which saves the memory's write and read.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      region_empty[l] = write_pointer[l] == read_pointer[l]
                        && !(inflight && inflight_region == l[0])
                        && prefetch_count[l] != 2'd2;
    end
  end

  assign direct = queue_write && region_empty[descriptor_lane];

  // read region heads ahead
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      read_want[l] = write_pointer[l] != read_pointer[l]
                     && prefetch_count[l] + 2'((inflight && inflight_region == l[0]) ? 1 : 0) < 2'd2;
    end
  end

  assign read_go = read_want != 2'b00;
  assign read_region = (read_want == 2'b11) ? read_turn : read_want[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer[0] <= '0;
      write_pointer[1] <= '0;
      read_pointer[0] <= '0;
      read_pointer[1] <= '0;
      inflight <= 1'b0;
      read_turn <= 1'b0;
    end else begin
      if (queue_write) begin
        write_pointer[descriptor_lane] <= write_pointer[descriptor_lane] + 7'd1;
      end
      if (read_go) begin
        read_pointer[read_region] <= read_pointer[read_region] + 7'd1;
        read_turn <= !read_region;
      end
      if (direct) begin
        read_pointer[descriptor_lane] <= read_pointer[descriptor_lane] + 7'd1;
      end
      inflight <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      inflight_region <= read_region;
    end
  end

  // store descriptors
  rlc_sram_2p_128x64 u_queue (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (queue_write && !direct),
    .write_addr   ({descriptor_lane, write_pointer[descriptor_lane][5:0]}),
    .write_data   ({{(64 - D_BITS){1'b0}}, queue_word}),
    .read_enable  (read_go),
    .read_addr    ({read_region, read_pointer[read_region][5:0]}),
    .read_data    (queue_read_data)
  );

  // hold two heads per region
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (rst) begin
        prefetch_count[l] <= '0;
      end else begin
        prefetch_count[l] <= prefetch_count[l]
                             + 2'((inflight && inflight_region == l[0]) ? 1 : 0)
                             + 2'((direct && descriptor_lane == l[0]) ? 1 : 0)
                             - 2'(admit[l] ? 1 : 0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (admit[l]) begin
        prefetch[l][0] <= prefetch[l][1];
      end
      if (inflight && inflight_region == l[0]) begin
        if (prefetch_count[l] == 2'd0 || (prefetch_count[l] == 2'd1 && admit[l])) begin
          prefetch[l][0] <= queue_read_data[D_BITS-1:0];
        end else begin
          prefetch[l][1] <= queue_read_data[D_BITS-1:0];
        end
      end
      if (direct && descriptor_lane == l[0]) begin
        if (prefetch_count[l] == 2'd0 || (prefetch_count[l] == 2'd1 && admit[l])) begin
          prefetch[l][0] <= queue_word;
        end else begin
          prefetch[l][1] <= queue_word;
        end
      end
    end
  end

  // Mark each queued packet with the other region's write count. An update
  // enters the window only when every packet of the other region written
  // before it has been admitted. Compare distances from the other region's
  // write count, so that a mark that has wrapped only delays the update.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      head_valid[l] = prefetch_count[l] != 2'd0;
      head_update[l] = prefetch[l][0][D_UPDATE];
      head_mark[l] = prefetch[l][0][D_MARK +: 7];
      mark_distance[l] = write_pointer[l ^ 1] - head_mark[l];
      occupancy[l] = write_pointer[l] - admitted[l];
    end
    for (int l = 0; l < 2; l++) begin
      if (head_update[l]) begin
        eligible[l] = head_valid[l] && window_room && mark_distance[l] >= occupancy[l ^ 1];
      end else begin
        eligible[l] = head_valid[l] && window_room && window_read_room[l];
      end
    end
  end

  // Alternate between the regions when both may enter.
  assign admit_region = (eligible == 2'b11) ? admit_turn : eligible[1];
  assign admit[0] = eligible[0] && !admit_region;
  assign admit[1] = eligible[1] && admit_region;

  always_ff @(posedge clk) begin
    if (rst) begin
      admitted[0] <= '0;
      admitted[1] <= '0;
      admit_turn <= 1'b0;
    end else begin
      if (admit[0]) begin
        admitted[0] <= admitted[0] + 7'd1;
      end
      if (admit[1]) begin
        admitted[1] <= admitted[1] + 7'd1;
      end
      if (eligible == 2'b11) begin
        admit_turn <= !admit_turn;
      end
    end
  end

  assign arrive_valid = eligible != 2'b00;
  assign arrive_update = prefetch[admit_region][0][D_UPDATE];
  assign arrive_lane = admit_region;
  assign arrive_tag = prefetch[admit_region][0][D_TAG +: TAG_BITS];
  assign arrive_slot = prefetch[admit_region][0][D_SLOT +: SLOT_BITS];
  assign arrive_index = prefetch[admit_region][0][D_INDEX +: 18];
  assign arrive_id = prefetch[admit_region][0][D_ID +: 6];

endmodule
