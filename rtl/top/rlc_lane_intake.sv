// Request lane intake
module rlc_lane_intake
  import rlc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // request lane
  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [FLIT_BITS-1:0]       req_data,

  // reorder release
  input  logic                       slot_release,

  // steering
  input  logic [3:0]                 queue_space,
  input  logic [3:0]                 data_space,
  input  logic [3:0]                 credit_space,
  input  logic                       held_sent,
  output logic                       push_valid,
  output logic [1:0]                 push_channel,
  output logic [1:0]                 push_op,
  output logic [TAG_BITS-1:0]        push_tag,
  output logic [SLOT_BITS-1:0]       push_slot,
  output logic [CHAN_INDEX_BITS-1:0] push_index,
  output logic [3:0]                 push_register,
  output logic [ENTRY_BITS-1:0]      push_data,

  // top registers
  output logic [3:0]                 register_address,
  output logic                       register_write,
  output logic [31:0]                register_write_data,
  input  logic [31:0]                register_read_data,
  output logic                       bad_request,

  // local results
  output logic                       local_valid,
  input  logic                       local_ready,
  output logic [SLOT_BITS-1:0]       local_slot,
  output logic [TAG_BITS-1:0]        local_tag,
  output logic [STATUS_BITS-1:0]     local_status,
  output logic [31:0]                local_data
);

  localparam int SLOTS = 1 << SLOT_BITS;

  // header opcodes
  localparam logic [3:0] OPCODE_LOOKUP = 4'd1;
  localparam logic [3:0] OPCODE_UPDATE = 4'd2;
  localparam logic [3:0] OPCODE_CFG_WRITE = 4'd3;
  localparam logic [3:0] OPCODE_CFG_READ = 4'd4;

  logic                 ready_q;
  logic                 ready_release_q;
  logic                 accepted_q;
  logic [2:0]           data_remaining_q;
  logic [SLOT_BITS-1:0] allocate_slot_q;
  logic [SLOT_BITS:0]   in_flight_q;
  logic                 hold_q;

  logic                 main_valid_q;
  logic [FLIT_BITS-1:0] main_flit_q;
  logic                 main_header_q;
  logic [1:0]           main_number_q;

  logic                 skid_valid_q;
  logic [FLIT_BITS-1:0] skid_flit_q;
  logic                 skid_header_q;
  logic [1:0]           skid_number_q;

  logic [TAG_BITS-1:0]   update_tag_q;
  logic [SLOT_BITS-1:0]  update_slot_q;
  logic [INDEX_BITS-1:0] update_index_q;
  logic [FLIT_BITS-1:0]  update_flit_q [3];

  // Accept flits
  logic accept;

  assign req_ready = slot_release ? ready_release_q : ready_q;
  assign accept = req_valid & req_ready;

  // Place the offered flit in its packet
  // The count of data flits still to come is brought up to date a cycle late, from the flit
  // that the lane accepted in the cycle before, which stands in the skid register if that is
  // full and else in the main register. So the lane's valid and data reach no count.
  logic [3:0] newest_opcode;
  logic [2:0] data_remaining;
  logic       offered_header;
  logic [1:0] offered_number;

  assign newest_opcode = skid_valid_q ? skid_flit_q[63:60] : main_flit_q[63:60];

  always_comb begin
    data_remaining = data_remaining_q;
    if (accepted_q) begin
      if (data_remaining_q != 3'd0) begin
        data_remaining = data_remaining_q - 3'd1;
      end else if (newest_opcode == OPCODE_UPDATE) begin
        data_remaining = 3'd4;
      end
    end
  end

  assign offered_header = data_remaining == 3'd0;
  assign offered_number = 2'(3'd4 - data_remaining);

  // Count slots
  // Headers are counted a cycle after their accept, and releases a cycle after their transfer.
  logic               accepted_header;
  logic [SLOT_BITS:0] in_flight_next;

  assign accepted_header = accepted_q & (data_remaining_q == 3'd0);
  assign in_flight_next = in_flight_q + {{SLOT_BITS{1'b0}}, accepted_header} - {{SLOT_BITS{1'b0}}, slot_release};

  // Decode main flit
  logic [3:0]            opcode;
  logic [TAG_BITS-1:0]   tag;
  logic [7:0]            address;
  logic [31:0]           write_data;
  logic [INDEX_BITS-1:0] index;

  assign opcode = main_flit_q[63:60];
  assign tag = main_flit_q[59:44];
  assign address = main_flit_q[39:32];
  assign write_data = main_flit_q[31:0];
  assign index = main_flit_q[INDEX_BITS-1:0];

  logic is_lookup;
  logic is_update_header;
  logic is_update_data;
  logic is_update_last;
  logic is_cfg_write;
  logic is_cfg_read;
  logic is_bad_opcode;

  assign is_lookup = main_header_q & (opcode == OPCODE_LOOKUP);
  assign is_update_header = main_header_q & (opcode == OPCODE_UPDATE);
  assign is_update_data = !main_header_q & (main_number_q != 2'd3);
  assign is_update_last = !main_header_q & (main_number_q == 2'd3);
  assign is_cfg_write = main_header_q & (opcode == OPCODE_CFG_WRITE);
  assign is_cfg_read = main_header_q & (opcode == OPCODE_CFG_READ);
  assign is_bad_opcode = main_header_q & !is_lookup & !is_update_header & !is_cfg_write & !is_cfg_read;

  // Map register addresses
  logic top_address;
  logic chan_address;
  logic top_read;
  logic top_write;
  logic chan_read;
  logic chan_write;
  logic bad;

  assign top_address = address[7:4] == 4'h0;
  assign chan_address = address[7:6] == 2'b10;
  assign top_read = is_cfg_read & top_address & (address[3:0] <= 4'd2);
  assign top_write = is_cfg_write & top_address & (address[3:0] == 4'd1);
  assign chan_read = is_cfg_read & chan_address & (address[3:0] <= 4'd3);
  assign chan_write = is_cfg_write & chan_address & (address[3:0] <= 4'd1);
  assign bad = is_bad_opcode | (is_cfg_read & !top_read & !chan_read) | (is_cfg_write & !top_write & !chan_write);

  // Choose channel and check space
  logic       push_needed;
  logic       data_needed;
  logic       credit_needed;
  logic       local_needed;
  logic [1:0] channel;
  logic       space_ok;
  logic       handoff;

  assign push_needed = is_lookup | is_update_last | chan_read | chan_write;
  assign data_needed = is_update_last | chan_write;
  assign credit_needed = is_update_last;
  assign local_needed = is_update_last | chan_write | top_read | top_write | bad;

  always_comb begin
    if (is_update_last) begin
      channel = update_index_q[1:0];
    end else if (is_lookup) begin
      channel = index[1:0];
    end else begin
      channel = address[5:4];
    end
  end

  assign space_ok = queue_space[channel] & (data_space[channel] | !data_needed) & (credit_space[channel] | !credit_needed);
  assign handoff = main_valid_q & (space_ok | !push_needed) & (local_ready | !local_needed);

  // Drive steering
  assign push_valid = handoff & push_needed;
  assign push_channel = channel;
  assign push_index = is_update_last ? update_index_q[INDEX_BITS-1:2] : index[INDEX_BITS-1:2];
  assign push_register = address[3:0];
  assign push_tag = is_update_last ? update_tag_q : tag;
  assign push_slot = is_update_last ? update_slot_q : allocate_slot_q;
  assign push_data = is_update_last ? {main_flit_q, update_flit_q[2], update_flit_q[1], update_flit_q[0]} : {{(ENTRY_BITS - 32){1'b0}}, write_data};

  always_comb begin
    if (is_lookup) begin
      push_op = OP_LOOKUP;
    end else if (is_update_last) begin
      push_op = OP_UPDATE;
    end else if (is_cfg_write) begin
      push_op = OP_CFG_WRITE;
    end else begin
      push_op = OP_CFG_READ;
    end
  end

  // Drive top registers
  assign register_address = address[3:0];
  assign register_write = handoff & top_write;
  assign register_write_data = write_data;
  assign bad_request = handoff & bad;

  // Drive local results
  assign local_valid = handoff & local_needed;
  assign local_slot = push_slot;
  assign local_tag = push_tag;
  assign local_status = bad ? STATUS_BITS'(1 << STATUS_BAD_REQUEST) : '0;
  assign local_data = top_read ? register_read_data : '0;

  // Hold update header and data
  always_ff @(posedge clk) begin
    if (handoff & is_update_header) begin
      update_tag_q <= tag;
      update_slot_q <= allocate_slot_q;
      update_index_q <= index;
    end
    if (handoff & is_update_data) begin
      update_flit_q[main_number_q] <= main_flit_q;
    end
  end

  // Advance input and skid registers
  // The main register loads whenever it is free and the skid register whenever it is empty,
  // even with nothing to load, so that the lane's valid reaches only the valid bits.
  logic main_free;

  assign main_free = !main_valid_q | handoff;

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid_q) begin
        main_flit_q <= skid_flit_q;
        main_header_q <= skid_header_q;
        main_number_q <= skid_number_q;
      end else begin
        main_flit_q <= req_data;
        main_header_q <= offered_header;
        main_number_q <= offered_number;
      end
    end
    if (!skid_valid_q) begin
      skid_flit_q <= req_data;
      skid_header_q <= offered_header;
      skid_number_q <= offered_number;
    end
  end

  // Wait for a shadow credit
  // The lane takes an update's last flit only with a shadow credit in hand, so that no lookup
  // is accepted behind an update that waits. Only this update can spend the lane's credits of
  // its channel before it leaves, because the update before it has already left the intake.
  // Its header has left the main register before its third data flit can be offered, so the
  // channel comes from the held index.
  logic credit_held;

  assign credit_held = credit_space[update_index_q[1:0]];

  // Work out ready for the next cycle
  // A slot comes back a cycle after its result's transfer, so ready is kept for both cases of
  // a release in the next cycle, and the registered release picks one. The lane's valid
  // arrives late in the cycle and only selects between the values for an accept and for none.
  // After an accepted header the next flit is taken to be a header as well, because its
  // opcode is not looked at here, so ready drops for a cycle after an update's header that
  // takes the last slot.
  logic below_full;
  logic below_last;
  logic room_if_accept;
  logic room_if_idle;
  logic ready_if_accept;
  logic ready_if_idle;
  logic release_ready_if_accept;
  logic release_ready_if_idle;

  assign below_full = in_flight_next != (SLOT_BITS + 1)'(SLOTS);
  assign below_last = in_flight_next < (SLOT_BITS + 1)'(SLOTS - 1);
  assign room_if_accept = main_free & ((data_remaining != 3'd2) | credit_held);
  assign room_if_idle = (!skid_valid_q | main_free) & ((data_remaining != 3'd1) | credit_held);
  assign ready_if_accept = room_if_accept & (offered_header ? below_last : ((data_remaining != 3'd1) | below_full));
  assign ready_if_idle = room_if_idle & (!offered_header | below_full);
  assign release_ready_if_accept = room_if_accept & (!offered_header | below_full);
  assign release_ready_if_idle = room_if_idle;

  // Hold the lane behind a channel packet that is not a lookup
  // Ready drops after the last flit of an update or a channel register packet and rises once the
  // packet has left for its partition, so no such packet stands ahead of a later lookup. The
  // opcode and address of the offered flit arrive late, like the lane's valid, and only select
  // at the end. Their decode must match the channel reads and writes above exactly, because a
  // packet that is not sent to a partition would hold the lane for good.
  logic [3:0] offered_opcode;
  logic [1:0] offered_range;
  logic [3:0] offered_register;
  logic       offered_channel_register;
  logic       offered_held;
  logic       hold_kept;

  assign offered_opcode = req_data[63:60];
  assign offered_range = req_data[39:38];
  assign offered_register = req_data[35:32];
  assign offered_channel_register = (offered_range == 2'b10)
                                    & (((offered_opcode == OPCODE_CFG_WRITE) & (offered_register <= 4'd1))
                                       | ((offered_opcode == OPCODE_CFG_READ) & (offered_register <= 4'd3)));
  assign offered_held = (data_remaining == 3'd1) | (offered_header & offered_channel_register);
  assign hold_kept = hold_q & !held_sent;

  // Update lane state
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= 1'b0;
      ready_q <= 1'b0;
      ready_release_q <= 1'b0;
      accepted_q <= 1'b0;
      data_remaining_q <= '0;
      allocate_slot_q <= '0;
      in_flight_q <= '0;
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      hold_q <= accept ? offered_held : hold_kept;
      ready_q <= accept ? ready_if_accept & !offered_held : ready_if_idle & !hold_kept;
      ready_release_q <= accept ? release_ready_if_accept & !offered_held : release_ready_if_idle & !hold_kept;
      accepted_q <= accept;
      data_remaining_q <= data_remaining;
      if (handoff & main_header_q) begin
        allocate_slot_q <= allocate_slot_q + 1'b1;
      end
      in_flight_q <= in_flight_next;
      if (main_free) begin
        main_valid_q <= skid_valid_q | accept;
      end
      skid_valid_q <= !main_free & (skid_valid_q | accept);
    end
  end

endmodule
