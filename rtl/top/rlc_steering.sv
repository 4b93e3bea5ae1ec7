// Request steering to the partitions
module rlc_steering
  import rlc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  // lane intakes
  input  logic [1:0]                      push_valid,
  input  logic [1:0][1:0]                 push_channel,
  input  logic [1:0][1:0]                 push_op,
  input  logic [1:0][TAG_BITS-1:0]        push_tag,
  input  logic [1:0][SLOT_BITS-1:0]       push_slot,
  input  logic [1:0][CHAN_INDEX_BITS-1:0] push_index,
  input  logic [1:0][3:0]                 push_register,
  input  logic [1:0][ENTRY_BITS-1:0]      push_data,
  output logic [1:0][3:0]                 queue_space,
  output logic [1:0][3:0]                 data_space,
  output logic [1:0][3:0]                 credit_space,
  output logic [1:0]                      held_sent,

  // shadow credit returns by lane and channel
  input  logic [1:0][3:0]                 credit_return,

  // partition request ports
  output logic [3:0]                      rq_valid,
  output logic [3:0]                      rq_lane,
  input  logic [3:0][1:0]                 rq_ready,
  output logic [3:0][1:0]                 rq_op,
  output logic [3:0][TAG_BITS-1:0]        rq_tag,
  output logic [3:0][SLOT_BITS-1:0]       rq_slot,
  output logic [3:0][CHAN_INDEX_BITS-1:0] rq_index,
  output logic [3:0][3:0]                 rq_reg,
  output logic [3:0][ENTRY_BITS-1:0]      rq_data
);

  localparam int REQUEST_BITS = 2 + TAG_BITS + SLOT_BITS + CHAN_INDEX_BITS + 4;

  // Four entries per queue. Two keep one lane streaming to one channel at a packet a cycle
  // while the presented head waits for its transfer, and two cover the other lane's turns.
  localparam int QUEUE_DEPTH = 4;

  logic [3:0][1:0]                   head_valid;
  logic [3:0][1:0][REQUEST_BITS-1:0] head_request;
  logic [3:0][1:0]                   next_valid;
  logic [3:0][1:0][REQUEST_BITS-1:0] next_request;
  logic [3:0][1:0][ENTRY_BITS-1:0]   data;
  logic [3:0][1:0]                   pop;
  logic [3:0][1:0]                   port_held_sent;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [REQUEST_BITS-1:0] push_request;

    assign push_request = {push_op[lane], push_tag[lane], push_slot[lane], push_index[lane], push_register[lane]};

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      rlc_request_queue #(
        .DEPTH (QUEUE_DEPTH)
      ) u_queue (
        .clk           (clk),
        .rst           (rst),
        .push_valid    (push_valid[lane] & (push_channel[lane] == 2'(channel))),
        .push_op       (push_op[lane]),
        .push_request  (push_request),
        .push_data     (push_data[lane]),
        .queue_space   (queue_space[lane][channel]),
        .data_space    (data_space[lane][channel]),
        .credit_space  (credit_space[lane][channel]),
        .credit_return (credit_return[lane][channel]),
        .pop           (pop[channel][lane]),
        .head_valid    (head_valid[channel][lane]),
        .head_request  (head_request[channel][lane]),
        .next_valid    (next_valid[channel][lane]),
        .next_request  (next_request[channel][lane]),
        .data          (data[channel][lane])
      );
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_port
    rlc_request_port u_port (
      .clk          (clk),
      .rst          (rst),
      .head_valid   (head_valid[channel]),
      .head_request (head_request[channel]),
      .next_valid   (next_valid[channel]),
      .next_request (next_request[channel]),
      .data         (data[channel]),
      .pop          (pop[channel]),
      .held_sent    (port_held_sent[channel]),
      .rq_valid     (rq_valid[channel]),
      .rq_lane      (rq_lane[channel]),
      .rq_ready     (rq_ready[channel]),
      .rq_op        (rq_op[channel]),
      .rq_tag       (rq_tag[channel]),
      .rq_slot      (rq_slot[channel]),
      .rq_index     (rq_index[channel]),
      .rq_reg       (rq_reg[channel]),
      .rq_data      (rq_data[channel])
    );
  end

  // Gather each lane's reports over the ports
  assign held_sent[0] = port_held_sent[0][0] | port_held_sent[1][0] | port_held_sent[2][0] | port_held_sent[3][0];
  assign held_sent[1] = port_held_sent[0][1] | port_held_sent[1][1] | port_held_sent[2][1] | port_held_sent[3][1];

endmodule
