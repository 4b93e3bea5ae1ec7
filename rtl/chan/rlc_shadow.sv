// Write shadow
module rlc_shadow
  import rlc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  packet_valid,
  input  logic [1:0]            packet_op,
  input  logic                  packet_lane,
  input  logic [TAG_BITS-1:0]   packet_tag,
  input  logic [SLOT_BITS-1:0]  packet_slot,
  input  logic [17:0]           packet_index,
  input  logic [ENTRY_BITS-1:0] packet_data,
  input  logic [31:0]           packet_config,
  output logic [5:0]            packet_id,
  output logic                  hit,
  input  logic                  walk_read_valid,
  input  logic [5:0]            walk_read_id,
  output logic                  walk_read_grant,
  output logic                  walk_pause,
  output logic                  walk_data_valid,
  output logic [ENTRY_BITS-1:0] read_data,
  output logic                  fast_valid,
  output logic                  fast_lane,
  output logic [TAG_BITS-1:0]   fast_tag,
  output logic [SLOT_BITS-1:0]  fast_slot,
  output logic [ENTRY_BITS-1:0] fast_data,
  input  logic                  done_valid,
  input  logic [5:0]            done_id,
  output logic [1:0]            credit
);

  localparam int HALF = SHADOW_ENTRIES / 2;
  localparam int HALF_BITS = $clog2(HALF);

  logic [17:0]               tag [SHADOW_ENTRIES];
  logic [SHADOW_ENTRIES-1:0] tag_valid;
  logic [SHADOW_ENTRIES-1:0] newest;
  logic [SHADOW_ENTRIES-1:0] equal;
  logic [SHADOW_ENTRIES-1:0] free;
  logic [SHADOW_ENTRIES-1:0] releasing;
  logic [SHADOW_ENTRIES-1:0] referenced;
  logic [SHADOW_ENTRIES-1:0] releasable;
  logic [SHADOW_ENTRIES-1:0] allocated;
  logic [SHADOW_ENTRIES-1:0] released;
  logic [SHADOW_ENTRIES-1:0] free_remaining;
  logic [5:0]                allocate_id [2];
  logic [5:0]                next_allocate_id [2];
  logic [5:0]                lowest_id [2];
  logic [5:0]                other_id [2];
  logic [HALF-1:0]           allocate_current [2];
  logic [HALF_BITS-1:0]      lowest_position [2];
  logic [HALF_BITS-1:0]      other_position [2];
  logic [HALF_BITS-1:0]      release_position [2];
  // A lane never allocates without a credit, so a free entry is always found.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                lowest_found;
  logic [1:0]                other_found;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]                release_id [2];
  logic [1:0]                release_valid;
  logic                      update_write;
  logic                      write_delay_valid;
  logic [5:0]                write_delay_id;
  logic [ENTRY_BITS-1:0]     write_delay_data;
  logic                      memory_write;
  logic [5:0]                memory_write_id;
  logic [ENTRY_BITS-1:0]     memory_write_data;

  logic                      bypass_valid;
  logic                      bypass_config;
  logic                      bypass_lane;
  logic [TAG_BITS-1:0]       bypass_tag;
  logic [SLOT_BITS-1:0]      bypass_slot;
  logic [31:0]               bypass_value;
  logic [SHADOW_ENTRIES-1:0] bypass_match;
  logic [5:0]                bypass_id;
  logic                      bypass_request;

  logic                      request_valid;
  logic                      request_walk;
  logic                      request_config;
  logic                      request_lane;
  logic [TAG_BITS-1:0]       request_tag;
  logic [SLOT_BITS-1:0]      request_slot;
  logic [31:0]               request_value;
  logic [5:0]                request_id;
  logic [1:0]                walk_wait;
  logic                      choose_walk;

  logic                      data_valid;
  logic                      data_walk;
  logic                      data_config;
  logic                      data_lane;
  logic [TAG_BITS-1:0]       data_tag;
  logic [SLOT_BITS-1:0]      data_slot;
  logic [31:0]               data_value;

  // Find the lowest set bit over a tree of halves, so that the depth grows
  // with the logarithm of the width rather than with the width.
  function automatic logic [HALF_BITS:0] lowest_set(input logic [HALF-1:0] bits);
    logic [HALF-1:0]      found;
    logic [HALF_BITS-1:0] position [HALF];
    found = bits;
    for (int i = 0; i < HALF; i++) begin
      position[i] = '0;
    end
    for (int level = 0; level < HALF_BITS; level++) begin
      for (int i = 0; i < HALF >> (level + 1); i++) begin
        position[i] = found[2 * i] ? position[2 * i] : position[2 * i + 1] | HALF_BITS'(1 << level);
        found[i] = found[2 * i] || found[2 * i + 1];
      end
    end
    return {found[0], position[0]};
  endfunction

  // match the index
  always_comb begin
    for (int i = 0; i < SHADOW_ENTRIES; i++) begin
      equal[i] = tag_valid[i] && tag[i] == packet_index;
    end
  end

  assign update_write = packet_valid && packet_op == OP_UPDATE;
  assign packet_id = allocate_id[packet_lane];

  // record tags and age order
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      newest <= '0;
    end else begin
      if (update_write) begin
        newest <= (newest & ~equal) | allocated;
      end
      tag_valid <= (tag_valid | allocated) & ~((done_valid) ? SHADOW_ENTRIES'(1) << done_id : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (update_write) begin
      tag[packet_id] <= packet_index;
    end
  end

  // register the match
  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= packet_valid && (packet_op == OP_LOOKUP || packet_op == OP_CFG_READ);
    end
  end

  always_ff @(posedge clk) begin
    bypass_config <= packet_op == OP_CFG_READ;
    bypass_lane <= packet_lane;
    bypass_tag <= packet_tag;
    bypass_slot <= packet_slot;
    bypass_value <= packet_config;
    bypass_match <= equal & newest;
  end

  always_comb begin
    bypass_id = '0;
    for (int i = 0; i < SHADOW_ENTRIES; i++) begin
      if (bypass_match[i]) begin
        bypass_id = bypass_id | 6'(i);
      end
    end
  end

  assign hit = bypass_valid && !bypass_config && bypass_match != '0;
  assign bypass_request = bypass_valid && (bypass_config || bypass_match != '0);

  // Delay the update's write by two cycles
  // The write then falls three cycles after the packet's transfer on rq_, the
  // cycle in which a read transferred in its place would reach the memory, so
  // no two packets want the port in one cycle. The tag was recorded on
  // arrival, and no read of the entry can reach the memory before the write.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_delay_valid <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      write_delay_valid <= update_write;
      memory_write <= write_delay_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_write) begin
      write_delay_id <= packet_id;
      write_delay_data <= packet_data;
    end
    if (write_delay_valid) begin
      memory_write_id <= write_delay_id;
      memory_write_data <= write_delay_data;
    end
  end

  // Give a walk read a cycle that no packet uses
  // Once the walk read has waited two cycles, the intake holds rq_ready low for
  // one cycle, and the port is free three cycles later. A configuration read
  // takes its cycle without using the memory.
  assign choose_walk = walk_read_valid && !bypass_request && !write_delay_valid;
  assign walk_read_grant = choose_walk;
  assign walk_pause = walk_read_valid && !choose_walk && walk_wait == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_wait <= '0;
    end else if (!walk_read_valid || choose_walk) begin
      walk_wait <= '0;
    end else if (walk_wait != 2'd3) begin
      walk_wait <= walk_wait + 2'd1;
    end
  end

  // Load the read request
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= choose_walk || bypass_request;
    end
  end

  always_ff @(posedge clk) begin
    if (choose_walk) begin
      request_walk <= 1'b1;
      request_config <= 1'b0;
      request_id <= walk_read_id;
    end else if (bypass_request) begin
      request_walk <= 1'b0;
      request_config <= bypass_config;
      request_lane <= bypass_lane;
      request_tag <= bypass_tag;
      request_slot <= bypass_slot;
      request_value <= bypass_value;
      request_id <= bypass_id;
    end
  end

  // store update data
  rlc_sram_1p_64x256 u_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_write || (request_valid && !request_config)),
    .write      (memory_write),
    .addr       (memory_write ? memory_write_id : request_id),
    .write_data (memory_write_data),
    .read_data  (read_data)
  );

  // label the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      data_walk <= request_walk;
      data_config <= request_config;
      data_lane <= request_lane;
      data_tag <= request_tag;
      data_slot <= request_slot;
      data_value <= request_value;
    end
  end

  assign walk_data_valid = data_valid && data_walk;
  assign fast_valid = data_valid && !data_walk;
  assign fast_lane = data_lane;
  assign fast_tag = data_tag;
  assign fast_slot = data_slot;
  assign fast_data = data_config ? {{(ENTRY_BITS - 32){1'b0}}, data_value} : read_data;

  // find entries named by pending bypass reads
  always_comb begin
    referenced = '0;
    if (bypass_valid && !bypass_config) begin
      referenced = bypass_match;
    end
    if (request_valid && !request_walk && !request_config) begin
      referenced[request_id] = 1'b1;
    end
  end

  // Hold a finished entry back until no bypass read names it, because the top
  // may reuse its credit for a new update before the read is served.
  assign releasable = releasing & ~referenced;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      {release_valid[l], release_position[l]} = lowest_set(releasable[l * HALF +: HALF]);
      release_id[l] = 6'(l * HALF) | 6'(release_position[l]);
    end
  end

  always_comb begin
    released = '0;
    allocated = '0;
    for (int l = 0; l < 2; l++) begin
      if (release_valid[l]) begin
        released[release_id[l]] = 1'b1;
      end
    end
    if (update_write) begin
      allocated[packet_id] = 1'b1;
    end
  end

  // free and allocate entries
  assign free_remaining = free & ~allocated;

  // Find each half's lowest free entry with and without the current one, so
  // that an allocation only selects between them.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      allocate_current[l] = HALF'(1) << allocate_id[l][HALF_BITS-1:0];
      {lowest_found[l], lowest_position[l]} = lowest_set(free[l * HALF +: HALF]);
      {other_found[l], other_position[l]} = lowest_set(free[l * HALF +: HALF] & ~allocate_current[l]);
      lowest_id[l] = 6'(l * HALF) | 6'(lowest_position[l]);
      other_id[l] = 6'(l * HALF) | 6'(other_position[l]);
      next_allocate_id[l] = (update_write && packet_lane == l[0]) ? other_id[l] : lowest_id[l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
      releasing <= '0;
      credit <= '0;
      allocate_id[0] <= 6'd0;
      allocate_id[1] <= 6'(HALF);
    end else begin
      free <= free_remaining | released;
      releasing <= (releasing & ~released) | ((done_valid) ? SHADOW_ENTRIES'(1) << done_id : '0);
      credit <= release_valid;
      allocate_id[0] <= next_allocate_id[0];
      allocate_id[1] <= next_allocate_id[1];
    end
  end

endmodule
