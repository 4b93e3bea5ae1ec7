// PHY command sequencer
module rlc_phy_seq
  import rlc_pkg::*;
(
  input  logic                     phy_clk,
  input  logic                     phy_rst,
  output logic                     cycle_toggle,
  input  logic                     cmd_valid,
  input  logic [CMD_WORD_BITS-1:0] cmd_word,
  output logic                     cmd_ready,
  output logic                     ret_valid,
  output logic [RET_WORD_BITS-1:0] ret_word,
  input  logic                     ret_ready,
  output logic                     dfi_cmd0_valid,
  output logic                     dfi_cmd0_write,
  output logic [3:0]               dfi_cmd0_bank,
  output logic [17:0]              dfi_cmd0_addr,
  output logic                     dfi_cmd1_valid,
  output logic [3:0]               dfi_cmd1_bank,
  output logic [CODE_BITS-1:0]     dfi_wrdata,
  input  logic                     dfi_rddata_valid,
  input  logic [CODE_BITS-1:0]     dfi_rddata
);

  logic word_rw_valid;
  logic word_rw_write;
  logic [3:0] word_rw_bank;
  logic word_rw_last;
  logic word_ref_valid;
  logic [3:0] word_ref_bank;
  logic word_tim_valid;
  logic [3:0] word_tim_rc;

  logic [3:0] row_cycle;
  logic [3:0] word_row_cycle;
  logic [3:0] bank_age [BANKS];
  logic slot_free;
  logic refresh_free;
  logic banks_differ;
  logic issue;

  logic done_valid;
  logic [SHADOW_ID_BITS-1:0] done_id;

  // Start the flag at zero where it is declared, because the checks must
  // stay quiet on the random state before the first reset. Only the checks
  // read it.
  logic reset_seen = 1'b0;

  // split the command word
  assign word_rw_valid = cmd_word[CW_RW_VALID];
  assign word_rw_write = cmd_word[CW_RW_WRITE];
  assign word_rw_bank = cmd_word[CW_RW_BANK +: 4];
  assign word_rw_last = cmd_word[CW_RW_LAST];
  assign word_ref_valid = cmd_word[CW_REF_VALID];
  assign word_ref_bank = cmd_word[CW_REF_BANK +: 4];
  assign word_tim_valid = cmd_word[CW_TIM_VALID];
  assign word_tim_rc = cmd_word[CW_TIM_RC +: 4];

  // guard the row cycle of both banks
  assign word_row_cycle = word_tim_valid ? word_tim_rc : row_cycle;
  assign slot_free = !word_rw_valid || bank_age[word_rw_bank] >= word_row_cycle;
  assign refresh_free = !word_ref_valid || bank_age[word_ref_bank] >= word_row_cycle;
  assign banks_differ = !(word_rw_valid && word_ref_valid && word_rw_bank == word_ref_bank);
  assign cmd_ready = !phy_rst && slot_free && refresh_free && banks_differ;
  assign issue = cmd_valid && cmd_ready;

  always_ff @(posedge phy_clk) begin
    if (phy_rst) begin
      row_cycle <= TIMING_RESET;
    end else if (issue && word_tim_valid) begin
      row_cycle <= word_tim_rc;
    end
  end

  // Age each bank from one, the cycle in which its command is on the port, so
  // that an age equal to the row cycle lets the next command leave exactly one
  // row cycle later.
  always_ff @(posedge phy_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (phy_rst) begin
        bank_age[b] <= 4'd15;
      end else if (issue && ((word_rw_valid && word_rw_bank == 4'(b)) || (word_ref_valid && word_ref_bank == 4'(b)))) begin
        bank_age[b] <= 4'd1;
      end else if (bank_age[b] != 4'd15) begin
        bank_age[b] <= bank_age[b] + 4'd1;
      end
    end
  end

  // toggle once a cycle for the refresh count
  always_ff @(posedge phy_clk) begin
    if (phy_rst) begin
      cycle_toggle <= 1'b0;
    end else begin
      cycle_toggle <= !cycle_toggle;
    end
  end

  // drive the command slots
  always_ff @(posedge phy_clk) begin
    if (phy_rst) begin
      dfi_cmd0_valid <= 1'b0;
      dfi_cmd1_valid <= 1'b0;
    end else begin
      dfi_cmd0_valid <= issue && word_rw_valid;
      dfi_cmd1_valid <= issue && word_ref_valid;
    end
  end

  always_ff @(posedge phy_clk) begin
    if (issue) begin
      dfi_cmd0_write <= word_rw_write;
      dfi_cmd0_bank <= word_rw_bank;
      dfi_cmd0_addr <= cmd_word[CW_RW_ADDR +: CHAN_INDEX_BITS];
      dfi_wrdata <= cmd_word[CW_RW_DATA +: CODE_BITS];
      dfi_cmd1_bank <= word_ref_bank;
    end
  end

  // report the last write of an update
  always_ff @(posedge phy_clk) begin
    if (phy_rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= issue && word_rw_valid && word_rw_write && word_rw_last;
    end
  end

  always_ff @(posedge phy_clk) begin
    if (issue) begin
      done_id <= cmd_word[CW_RW_ID +: SHADOW_ID_BITS];
    end
  end

  // Push read data into the crossing at the edge that samples it.
  assign ret_valid = !phy_rst && (dfi_rddata_valid || done_valid);
  assign ret_word[RW_RD_VALID] = dfi_rddata_valid;
  assign ret_word[RW_RD_DATA +: CODE_BITS] = dfi_rddata;
  assign ret_word[RW_WR_DONE] = done_valid;
  assign ret_word[RW_WR_ID +: SHADOW_ID_BITS] = done_id;

  // check the words and the return crossing
  always_ff @(posedge phy_clk) begin
    if (phy_rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge phy_clk) begin
    if (reset_seen && !phy_rst) begin
      assert (!(cmd_valid && word_tim_valid) || word_tim_rc >= 4'd3)
        else $error("row cycle under 3");
      assert (!cmd_valid || banks_differ)
        else $error("slot 0 and refresh to one bank");
      assert (!ret_valid || ret_ready)
        else $error("return crossing full");
    end
  end

endmodule
