// Bank selector
module rlc_bank_select
  import rlc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     chan_rst,
  input  logic                     scan_en,
  input  logic                     hold,
  input  logic [3:0]               row_cycle,
  input  logic [15:0]              refresh_interval,
  input  logic                     phy_cycle_toggle,
  input  logic                     timing_write,
  input  logic                     read_valid,
  input  logic                     read_lane,
  input  logic [17:0]              read_index,
  input  logic [1:0]               result_room,
  output logic                     read_claim,
  input  logic                     walk_head_valid,
  input  logic [17:0]              walk_head_index,
  input  logic [5:0]               walk_head_id,
  output logic                     walk_start,
  output logic                     walk_read_valid,
  output logic [5:0]               walk_read_id,
  input  logic                     walk_read_grant,
  input  logic                     walk_data_valid,
  input  logic [ENTRY_BITS-1:0]    walk_read_data,
  output logic [ENTRY_BITS-1:0]    walk_data,
  input  logic [CODE_BITS-1:0]     walk_code,
  output logic                     cmd_valid,
  output logic [CMD_WORD_BITS-1:0] cmd_word,
  input  logic                     cmd_ready
);

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_REQUEST,
    WALK_DATA,
    WALK_WRITE
  } walk_state_t;

  logic [5:0]           threshold;
  logic [5:0]           elapsed [BANKS];
  logic [BANKS-1:0]     bank_free;
  logic [BANKS-1:0]     claimed;
  logic                 cycle_synced;
  logic                 cycle_seen;
  logic                 phy_tick;
  logic [15:0]          refresh_count;
  logic [1:0]           refresh_pending;
  logic [3:0]           refresh_bank;
  logic                 timing_pending;
  logic                 timing_settle;
  logic                 claim_open;
  walk_state_t          walk_state;
  logic [17:0]          walk_index;
  logic [5:0]           walk_id;
  logic [3:0]           walk_bank;
  logic                 walk_clock;
  logic                 can_issue;
  logic                 refresh_go;
  logic                 walk_go;
  logic                 walk_active;
  logic [BANKS-1:0]     refresh_mask;
  logic [BANKS-1:0]     walk_mask;
  logic [BANKS-1:0]     refresh_position;
  logic [BANKS-1:0]     walk_position;
  logic [BANKS-1:0]     read_banks;
  logic [BANKS-1:0]     read_later;
  logic [BANKS-1:0]     read_after;
  logic [BANKS-1:0]     read_position;
  logic [3:0]           read_bank;
  logic                 timing_go;
  logic                 word_free;
  logic                 word_clock;

  // Convert the row cycle to core cycles with two cycles of margin, so that
  // commands bunched by the crossing rarely meet the guard in the sequencer.
  always_ff @(posedge clk) begin
    case (row_cycle)
      4'd4: threshold <= 6'd11;
      4'd5: threshold <= 6'd13;
      4'd6: threshold <= 6'd15;
      4'd7: threshold <= 6'd17;
      4'd8: threshold <= 6'd19;
      4'd9: threshold <= 6'd21;
      4'd10: threshold <= 6'd23;
      4'd11: threshold <= 6'd25;
      4'd12: threshold <= 6'd28;
      4'd13: threshold <= 6'd30;
      4'd14: threshold <= 6'd32;
      4'd15: threshold <= 6'd34;
      default: threshold <= 6'd9;
    endcase
  end

  // Count phy_clk cycles from the sequencer's toggle
  // The toggle holds each value for a whole phy_clk cycle, longer than a core cycle, so every
  // change passes the synchronizer and each one is one phy_clk cycle. The count stops while the
  // channel is in reset, where the sequencer holds the toggle at zero.
  rlc_sync #(.WIDTH(1), .STAGES(2)) u_cycle_sync (
    .clk (clk),
    .d   (phy_cycle_toggle),
    .q   (cycle_synced)
  );

  always_ff @(posedge clk) begin
    cycle_seen <= cycle_synced;
  end

  assign phy_tick = !chan_rst && cycle_synced != cycle_seen;

  // schedule refresh
  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_count <= '0;
      refresh_pending <= '0;
      refresh_bank <= '0;
      refresh_position <= BANKS'(1);
    end else begin
      if (refresh_interval == 16'd0) begin
        refresh_count <= '0;
      end else if (phy_tick && refresh_count + 16'd1 >= refresh_interval) begin
        refresh_count <= '0;
      end else if (phy_tick) begin
        refresh_count <= refresh_count + 16'd1;
      end

      if (refresh_interval != 16'd0 && phy_tick && refresh_count + 16'd1 >= refresh_interval) begin
        if (!refresh_go && refresh_pending != 2'd3) begin
          refresh_pending <= refresh_pending + 2'd1;
        end
      end else if (refresh_go) begin
        refresh_pending <= refresh_pending - 2'd1;
      end

      if (refresh_go) begin
        refresh_bank <= refresh_bank + 4'd1;
        refresh_position <= {refresh_position[BANKS-2:0], refresh_position[BANKS-1]};
      end
    end
  end

  // Hold every claim from the cycle in which a TIMING write is taken until
  // the bank timers run on the new threshold. The row-cycle word goes out
  // first, and the threshold and the free flags behind it need two cycles.
  assign word_free = !cmd_valid || cmd_ready;
  assign can_issue = !hold && !chan_rst && word_free;
  assign timing_go = can_issue && timing_pending;
  assign claim_open = can_issue && !timing_write && !timing_pending && !timing_settle;

  // claim banks
  assign walk_active = walk_state == WALK_WRITE;
  assign refresh_mask = (refresh_pending != 2'd0) ? refresh_position : '0;
  assign walk_mask = walk_active ? walk_position : '0;
  assign refresh_go = claim_open && (bank_free & refresh_mask) != '0;
  assign walk_go = claim_open && (bank_free & walk_mask & ~refresh_mask) != '0;
  assign read_banks = bank_free & ~refresh_mask & ~walk_mask;
  assign read_later = read_banks & read_after;
  assign read_position = (read_later != '0) ? read_later & (~read_later + BANKS'(1)) : read_banks & (~read_banks + BANKS'(1));
  assign read_claim = claim_open && read_valid && result_room[read_lane] && !walk_go && read_banks != '0;
  assign claimed = (refresh_go ? refresh_position : '0) | (walk_go ? walk_position : '0) | (read_claim ? read_position : '0);

  // Take the banks in turn for reads, so that one bank comes back only after
  // the others. The crossing can bunch commands that the timers spread, and a
  // bank taken again soon would then stop the sequencer at its guard.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_after <= '0;
    end else if (read_claim) begin
      read_after <= ~(read_position | (read_position - BANKS'(1)));
    end
  end

  // encode the read bank
  always_comb begin
    read_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (read_position[b]) begin
        read_bank = read_bank | 4'(b);
      end
    end
  end

  // time row cycles
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        elapsed[b] <= '1;
        bank_free[b] <= 1'b1;
      end else if (claimed[b]) begin
        elapsed[b] <= 6'd1;
        bank_free[b] <= 6'd1 >= threshold;
      end else if (elapsed[b] != '1) begin
        elapsed[b] <= elapsed[b] + 6'd1;
        bank_free[b] <= elapsed[b] + 6'd1 >= threshold;
      end else begin
        bank_free[b] <= 1'b1;
      end
    end
  end

  // send the row cycle after a reset or a TIMING write
  always_ff @(posedge clk) begin
    if (rst || chan_rst || timing_write) begin
      timing_pending <= 1'b1;
    end else if (timing_go) begin
      timing_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      timing_settle <= 1'b0;
    end else begin
      timing_settle <= timing_go;
    end
  end

  // walk an update over the banks
  assign walk_start = walk_state == WALK_IDLE && walk_head_valid && !hold && !chan_rst;
  assign walk_read_valid = walk_state == WALK_REQUEST;
  assign walk_read_id = walk_id;

  always_ff @(posedge clk) begin
    if (rst || chan_rst) begin
      walk_state <= WALK_IDLE;
      walk_bank <= '0;
      walk_position <= BANKS'(1);
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (walk_start) begin
            walk_state <= WALK_REQUEST;
          end
        end
        WALK_REQUEST: begin
          if (walk_read_grant) begin
            walk_state <= WALK_DATA;
          end
        end
        WALK_DATA: begin
          if (walk_data_valid) begin
            walk_state <= WALK_WRITE;
            walk_bank <= '0;
            walk_position <= BANKS'(1);
          end
        end
        default: begin
          if (walk_go) begin
            walk_bank <= walk_bank + 4'd1;
            walk_position <= {walk_position[BANKS-2:0], walk_position[BANKS-1]};
            if (walk_bank == 4'(BANKS - 1)) begin
              walk_state <= WALK_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_index <= walk_head_index;
      walk_id <= walk_head_id;
    end
  end

  rlc_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_state == WALK_DATA && walk_data_valid),
    .test_enable (scan_en),
    .gated_clk   (walk_clock)
  );

  // Encode from the held data, because the memory's read time leaves no
  // room for the check bits in the same cycle.
  always_ff @(posedge walk_clock) begin
    walk_data <= walk_read_data;
  end

  // build the command word
  always_ff @(posedge clk) begin
    if (rst || chan_rst) begin
      cmd_valid <= 1'b0;
    end else if (word_free) begin
      cmd_valid <= timing_go || refresh_go || walk_go || read_claim;
    end
  end

  // Load the word whenever it is free, so that only the slot fields wait
  // for the claim.
  rlc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_free && (timing_pending || refresh_pending != 2'd0 || walk_active || read_valid)),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    cmd_word <= '0;
    cmd_word[CW_RW_VALID] <= walk_go || read_claim;
    cmd_word[CW_RW_WRITE] <= walk_go;
    cmd_word[CW_RW_BANK +: 4] <= walk_go ? walk_bank : read_bank;
    cmd_word[CW_RW_ADDR +: CHAN_INDEX_BITS] <= walk_go ? walk_index : read_index;
    cmd_word[CW_RW_DATA +: CODE_BITS] <= walk_code;
    cmd_word[CW_RW_LAST] <= walk_go && walk_bank == 4'(BANKS - 1);
    cmd_word[CW_RW_ID +: SHADOW_ID_BITS] <= walk_id;
    cmd_word[CW_REF_VALID] <= refresh_go;
    cmd_word[CW_REF_BANK +: 4] <= refresh_bank;
    cmd_word[CW_TIM_VALID] <= timing_go;
    cmd_word[CW_TIM_RC +: 4] <= row_cycle;
  end

endmodule
