// Request port of one partition
module rlc_request_port
  import rlc_pkg::*;
#(
  localparam int REQUEST_BITS = 2 + TAG_BITS + SLOT_BITS + CHAN_INDEX_BITS + 4
) (
  input  logic                       clk,
  input  logic                       rst,

  // queues of both lanes
  input  logic [1:0]                 head_valid,
  input  logic [1:0][REQUEST_BITS-1:0] head_request,
  input  logic [1:0]                 next_valid,
  input  logic [1:0][REQUEST_BITS-1:0] next_request,
  input  logic [1:0][ENTRY_BITS-1:0] data,
  output logic [1:0]                 pop,
  output logic [1:0]                 held_sent,

  // partition request port
  output logic                       rq_valid,
  output logic                       rq_lane,
  input  logic [1:0]                 rq_ready,
  output logic [1:0]                 rq_op,
  output logic [TAG_BITS-1:0]        rq_tag,
  output logic [SLOT_BITS-1:0]       rq_slot,
  output logic [CHAN_INDEX_BITS-1:0] rq_index,
  output logic [3:0]                 rq_reg,
  output logic [ENTRY_BITS-1:0]      rq_data
);

  logic                    valid_q;
  logic                    lane_q;
  logic [REQUEST_BITS-1:0] request_q;
  logic [ENTRY_BITS-1:0]   data_q;
  logic                    last_lane_q;

  // Detect transfer
  logic taken;

  assign taken = valid_q & rq_ready[lane_q];
  assign pop[0] = taken & !lane_q;
  assign pop[1] = taken & lane_q;

  // Choose a lane for each value of the ready
  // The partition's ready arrives late in the cycle, so the choice is worked out for all four
  // of its values beforehand, and the ready only selects among them. Each lane offers its next
  // entry when its head leaves in this cycle. Both lanes ready go in turn. With neither lane
  // ready, a loaded register keeps its packet and lane, so that a cycle in which the partition
  // takes nothing delays only that packet and hands the port to no other lane.
  logic [3:0] choice_lane;
  logic [3:0] choice_next;
  logic [3:0] choice_valid;

  for (genvar ready = 0; ready < 4; ready++) begin : g_choice
    localparam logic [1:0] READY = 2'(ready);

    logic       choice_taken;
    logic [1:0] choice_pop;
    logic [1:0] candidate_valid;
    logic [1:0] ready_candidate;
    logic       last_lane;

    assign choice_taken = valid_q & READY[lane_q];
    assign choice_pop[0] = choice_taken & !lane_q;
    assign choice_pop[1] = choice_taken & lane_q;
    assign candidate_valid[0] = choice_pop[0] ? next_valid[0] : head_valid[0];
    assign candidate_valid[1] = choice_pop[1] ? next_valid[1] : head_valid[1];
    assign ready_candidate = candidate_valid & READY;
    assign last_lane = choice_taken ? lane_q : last_lane_q;

    always_comb begin
      if (ready_candidate == 2'b11) begin
        choice_lane[ready] = !last_lane;
      end else if (ready_candidate != 2'b00) begin
        choice_lane[ready] = ready_candidate[1];
      end else if (READY == 2'b00 && valid_q) begin
        choice_lane[ready] = lane_q;
      end else begin
        choice_lane[ready] = candidate_valid[1] & !candidate_valid[0];
      end
    end

    assign choice_next[ready] = choice_pop[choice_lane[ready]];
    assign choice_valid[ready] = |candidate_valid;
  end

  // Load port registers
  logic choose_lane;
  logic choose_next;

  assign choose_lane = choice_lane[rq_ready];
  assign choose_next = choice_next[rq_ready];

  always_ff @(posedge clk) begin
    request_q <= choose_next ? next_request[choose_lane] : head_request[choose_lane];
    data_q <= data[choose_lane];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      lane_q <= 1'b0;
      last_lane_q <= 1'b0;
    end else begin
      valid_q <= choice_valid[rq_ready];
      lane_q <= choose_lane;
      if (taken) begin
        last_lane_q <= lane_q;
      end
    end
  end

  // Report each lane's transfer of a packet that is not a lookup
  // The partition's ready arrives late, so it enters last, through one gate, and the lanes' ready
  // registers take it without a register of its own, which would cost a lane a cycle per packet.
  logic held_loaded;

  assign held_loaded = valid_q & (rq_op != OP_LOOKUP);
  assign held_sent[0] = held_loaded & !lane_q & rq_ready[0];
  assign held_sent[1] = held_loaded & lane_q & rq_ready[1];

  assign rq_valid = valid_q;
  assign rq_lane = lane_q;
  assign rq_op = request_q[REQUEST_BITS-1 -: 2];
  assign rq_tag = request_q[REQUEST_BITS-3 -: TAG_BITS];
  assign rq_slot = request_q[4 + CHAN_INDEX_BITS +: SLOT_BITS];
  assign rq_index = request_q[4 +: CHAN_INDEX_BITS];
  assign rq_reg = request_q[3:0];
  assign rq_data = data_q;

endmodule
