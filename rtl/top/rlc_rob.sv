// Reorder buffer of one lane
module rlc_rob
  import rlc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // crossbar results
  output logic                   head_bypass,
  input  logic                   head_valid,
  input  logic [ENTRY_BITS-1:0]  head_data,
  input  logic [TAG_BITS-1:0]    head_tag,
  input  logic [STATUS_BITS-1:0] head_status,
  input  logic                   held_valid,
  output logic                   held_take,
  input  logic [SLOT_BITS-1:0]   held_slot,
  input  logic [ENTRY_BITS-1:0]  held_data,
  input  logic [TAG_BITS-1:0]    held_tag,
  input  logic [STATUS_BITS-1:0] held_status,
  input  logic                   arrival_head,
  input  logic [ENTRY_BITS-1:0]  arrival_data,
  input  logic [TAG_BITS-1:0]    arrival_tag,
  input  logic [STATUS_BITS-1:0] arrival_status,

  // local results from the intake
  input  logic                   local_valid,
  output logic                   local_ready,
  input  logic [SLOT_BITS-1:0]   local_slot,
  input  logic [TAG_BITS-1:0]    local_tag,
  input  logic [STATUS_BITS-1:0] local_status,
  input  logic [31:0]            local_data,

  // head and release
  output logic [SLOT_BITS-1:0]   head_slot,
  output logic                   slot_release,

  // result lane
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [ENTRY_BITS-1:0]  res_data,
  output logic [TAG_BITS-1:0]    res_tag,
  output logic [STATUS_BITS-1:0] res_status
);

  localparam int SLOTS = 1 << SLOT_BITS;
  localparam int SPARE_BITS = 64 - TAG_BITS - STATUS_BITS;

  logic [SLOTS-1:0]       written_q;
  logic [SLOT_BITS-1:0]   read_slot_q;
  logic [SLOT_BITS-1:0]   next_slot_q;
  logic                   read_valid_q;
  logic                   out_valid_q;
  logic [ENTRY_BITS-1:0]  out_data_q;
  logic [TAG_BITS-1:0]    out_tag_q;
  logic [STATUS_BITS-1:0] out_status_q;
  logic                   skid_valid_q;
  logic [ENTRY_BITS-1:0]  skid_data_q;
  logic [TAG_BITS-1:0]    skid_tag_q;
  logic [STATUS_BITS-1:0] skid_status_q;
  logic                   release_q;

  logic                   local_valid_q;
  logic [SLOT_BITS-1:0]   local_slot_q;
  logic [TAG_BITS-1:0]    local_tag_q;
  logic [STATUS_BITS-1:0] local_status_q;
  logic [31:0]            local_data_q;
  logic                   local_turn_q;

  // Release the head result
  // A result enters the output stage whenever the skid register is empty, so that no decision
  // here waits for the result lane's ready. The slot after a bypassed head is read in the same
  // cycle, so that a run of stored results follows the head without a gap. A head result that
  // finds the bank output busy waits one cycle for the bypass, which releases it a cycle sooner
  // than a write and a read would.
  logic room;
  logic head_arriving;
  logic bypass;
  logic read_moves;
  logic read_head;
  logic read_ahead;
  logic read_issue;
  logic [SLOT_BITS-1:0] read_slot;
  logic enter;

  assign room = !skid_valid_q;
  assign head_arriving = head_valid | arrival_head;
  assign bypass = head_arriving & !read_valid_q & room;
  assign read_moves = read_valid_q & room;
  assign read_head = written_q[read_slot_q] & (!read_valid_q | room);
  assign read_ahead = bypass & written_q[next_slot_q];
  assign read_issue = read_head | read_ahead;
  assign read_slot = head_arriving ? next_slot_q : read_slot_q;
  assign enter = bypass | read_moves;

  // Share the write port
  // A result for the head slot bypasses the banks and never waits for the write port, so
  // acknowledgements can delay only results that are not yet due. While the head bypasses,
  // another held result takes the write port, so two results can enter in a cycle. The local
  // result goes first unless it held off a crossbar result in the cycle before, so its ready
  // comes from registers alone.
  logic                 local_grant;
  logic                 write_enable;
  logic [SLOT_BITS-1:0] write_slot;

  assign local_grant = local_valid_q & (local_turn_q | !held_valid);
  assign held_take = held_valid & !local_grant;
  assign local_ready = !local_valid_q | local_turn_q;
  assign write_enable = local_grant | held_take;
  assign write_slot = local_grant ? local_slot_q : held_slot;

  // Assemble bank words
  logic [ENTRY_BITS-1:0] write_data;
  logic [63:0]           write_word4;
  logic [ENTRY_BITS-1:0] read_data;
  logic [63:0]           read_word4;

  assign write_data = local_grant ? {{(ENTRY_BITS - 32){1'b0}}, local_data_q} : held_data;
  assign write_word4 = local_grant ? {{SPARE_BITS{1'b0}}, local_status_q, local_tag_q} : {{SPARE_BITS{1'b0}}, held_status, held_tag};

  // Store results in five banks
  rlc_sram_2p_128x64 u_bank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_slot),
    .write_data   (write_data[63:0]),
    .read_enable  (read_issue),
    .read_addr    (read_slot),
    .read_data    (read_data[63:0])
  );

  rlc_sram_2p_128x64 u_bank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_slot),
    .write_data   (write_data[127:64]),
    .read_enable  (read_issue),
    .read_addr    (read_slot),
    .read_data    (read_data[127:64])
  );

  rlc_sram_2p_128x64 u_bank2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_slot),
    .write_data   (write_data[191:128]),
    .read_enable  (read_issue),
    .read_addr    (read_slot),
    .read_data    (read_data[191:128])
  );

  rlc_sram_2p_128x64 u_bank3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_slot),
    .write_data   (write_data[255:192]),
    .read_enable  (read_issue),
    .read_addr    (read_slot),
    .read_data    (read_data[255:192])
  );

  rlc_sram_2p_128x64 u_bank4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_slot),
    .write_data   (write_word4),
    .read_enable  (read_issue),
    .read_addr    (read_slot),
    .read_data    (read_word4)
  );

  // Hold local result
  always_ff @(posedge clk) begin
    if (local_ready & local_valid) begin
      local_slot_q <= local_slot;
      local_tag_q <= local_tag;
      local_status_q <= local_status;
      local_data_q <= local_data;
    end
  end

  // Pick the entering result
  logic [ENTRY_BITS-1:0]  enter_data;
  logic [TAG_BITS-1:0]    enter_tag;
  logic [STATUS_BITS-1:0] enter_status;

  always_comb begin
    if (read_valid_q) begin
      enter_data = read_data;
      enter_tag = read_word4[TAG_BITS-1:0];
      enter_status = read_word4[TAG_BITS +: STATUS_BITS];
    end else if (head_valid) begin
      enter_data = head_data;
      enter_tag = head_tag;
      enter_status = head_status;
    end else begin
      enter_data = arrival_data;
      enter_tag = arrival_tag;
      enter_status = arrival_status;
    end
  end

  // Load output and skid registers
  // Each register loads whenever it is free, even with nothing to load, so that an arriving
  // head's slot compare reaches only the data select and not the load enable as well. The
  // result lane's ready arrives late in the cycle and reaches only the output register's load
  // and the valid bits.
  logic out_free;

  assign out_free = !out_valid_q | res_ready;

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid_q) begin
        out_data_q <= skid_data_q;
        out_tag_q <= skid_tag_q;
        out_status_q <= skid_status_q;
      end else begin
        out_data_q <= enter_data;
        out_tag_q <= enter_tag;
        out_status_q <= enter_status;
      end
    end
    if (!skid_valid_q) begin
      skid_data_q <= enter_data;
      skid_tag_q <= enter_tag;
      skid_status_q <= enter_status;
    end
  end

  // Track slots
  always_ff @(posedge clk) begin
    if (rst) begin
      written_q <= '0;
      read_slot_q <= '0;
      next_slot_q <= SLOT_BITS'(1);
      read_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      release_q <= 1'b0;
      local_valid_q <= 1'b0;
      local_turn_q <= 1'b1;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (write_enable & (write_slot == SLOT_BITS'(slot))) begin
          written_q[slot] <= 1'b1;
        end else if (read_issue & (read_slot == SLOT_BITS'(slot))) begin
          written_q[slot] <= 1'b0;
        end
      end
      if (read_ahead) begin
        read_slot_q <= next_slot_q + 1'b1;
        next_slot_q <= next_slot_q + SLOT_BITS'(2);
      end else if (bypass | read_head) begin
        read_slot_q <= next_slot_q;
        next_slot_q <= next_slot_q + 1'b1;
      end
      read_valid_q <= read_issue | (read_valid_q & !room);
      out_valid_q <= skid_valid_q | enter | (out_valid_q & !res_ready);
      skid_valid_q <= out_valid_q & !res_ready & (skid_valid_q | enter);
      release_q <= out_valid_q & res_ready;
      if (local_ready) begin
        local_valid_q <= local_valid;
      end
      local_turn_q <= !(held_valid & local_grant);
    end
  end

  // Drive crossbar and result lane
  assign head_bypass = bypass;
  assign head_slot = read_slot_q;
  assign res_valid = out_valid_q;
  assign res_data = out_data_q;
  assign res_tag = out_tag_q;
  assign res_status = out_status_q;

  // Release a slot a cycle after its transfer
  // The lane's slot count then takes the release from a register and not from the result
  // lane's ready, and it only counts the slot as busy for one cycle more.
  assign slot_release = release_q;

endmodule
