module ntb_release
  import ntb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               cfg_ro_enable,
  input  logic                               egress_room,

  // class heads
  input  logic [2:0]                         class_valid,
  input  logic [2:0]                         class_untranslated,
  input  logic [2:0][SLOT_W-1:0]             class_slot,
  input  logic [2:0][SEQ_W-1:0]              class_pseq,
  input  logic [2:0][SEQ_W-1:0]              class_cseq,
  input  logic [2:0]                         class_clear,
  input  logic [2:0]                         class_ro,
  input  logic [2:0][TLP_CRD_W-1:0]          class_credits,

  // replay heads
  input  logic [2:0]                         replay_valid,
  input  logic [2:0]                         replay_filled,
  input  logic [2:0][SLOT_W-1:0]             replay_slot,
  input  logic [2:0][SEQ_W-1:0]              replay_pseq,
  input  logic [2:0][SEQ_W-1:0]              replay_cseq,
  input  logic [2:0]                         replay_clear,
  input  logic [2:0]                         replay_ro,
  input  logic [2:0][TLP_CRD_W-1:0]          replay_credits,
  input  logic [2:0][TR_PAGE_W-1:0]          replay_page,
  input  logic [2:0][RID_W-1:0]              replay_rid,

  // egress credits
  input  logic [2:0][CRD_HDR_W-1:0]          credit_hdr,
  input  logic [2:0][CRD_DATA_W-1:0]         credit_data,

  output logic                               release_valid,
  output logic [1:0]                         release_cls,
  output logic                               release_replay,
  output logic [SLOT_W-1:0]                  release_slot,
  output logic [TLP_CRD_W-1:0]               release_credits,
  output logic [TR_PAGE_W-1:0]               release_page,
  output logic [RID_W-1:0]                   release_rid,

  output logic [2:0]                         release_take,
  output logic [2:0][TLP_CRD_W-1:0]          release_need,
  output logic [SEQ_W-1:0]                   p_dep
);

  logic [SEQ_W-1:0] c_dep;
  logic [1:0]       turn;

  // candidates by class
  logic [2:0] class_ready;
  logic [2:0] replay_ready;
  logic [2:0] take_replay;
  logic [2:0] candidate;
  logic [2:0][TLP_CRD_W-1:0] need;
  logic [2:0] eligible;

  always_comb begin
    class_ready[CLS_P]    = class_valid[CLS_P] && !class_untranslated[CLS_P]
                         && class_pseq[CLS_P] == p_dep;
    replay_ready[CLS_P]   = replay_valid[CLS_P] && replay_filled[CLS_P]
                         && replay_pseq[CLS_P] == p_dep;

    class_ready[CLS_NP]   = class_valid[CLS_NP] && !class_untranslated[CLS_NP]
                         && (class_clear[CLS_NP] || (class_ro[CLS_NP] && cfg_ro_enable));
    replay_ready[CLS_NP]  = replay_valid[CLS_NP] && replay_filled[CLS_NP]
                         && (replay_clear[CLS_NP] || (replay_ro[CLS_NP] && cfg_ro_enable));

    class_ready[CLS_CPL]  = class_valid[CLS_CPL] && !class_untranslated[CLS_CPL]
                         && class_cseq[CLS_CPL] == c_dep
                         && (class_clear[CLS_CPL] || (class_ro[CLS_CPL] && cfg_ro_enable));
    replay_ready[CLS_CPL] = replay_valid[CLS_CPL] && replay_filled[CLS_CPL]
                         && replay_cseq[CLS_CPL] == c_dep
                         && (replay_clear[CLS_CPL] || (replay_ro[CLS_CPL] && cfg_ro_enable));

    for (int c = 0; c < 3; c++) begin
      take_replay[c] = replay_ready[c];
      need[c]        = take_replay[c] ? replay_credits[c] : class_credits[c];
      candidate[c]   = replay_ready[c] ? credit_data[c] >= CRD_DATA_W'(replay_credits[c])
                                       : class_ready[c] && credit_data[c] >= CRD_DATA_W'(class_credits[c]);
      eligible[c]    = candidate[c] && egress_room && credit_hdr[c] != '0;
    end
  end

  // round robin from turn
  logic [1:0] pick;

  always_comb begin
    release_valid = 1'b0;
    pick          = '0;
    for (int k = 2; k >= 0; k--) begin
      for (int c = 0; c < 3; c++) begin
        if ((int'(turn) + k) % 3 == c && eligible[c]) begin
          release_valid = 1'b1;
          pick          = 2'(c);
        end
      end
    end
  end

  always_comb begin
    release_replay  = 1'b0;
    release_slot    = '0;
    release_credits = '0;
    release_page    = '0;
    release_rid     = '0;
    for (int c = 0; c < 3; c++) begin
      if (pick == 2'(c)) begin
        release_replay  = take_replay[c];
        release_slot    = take_replay[c] ? replay_slot[c] : class_slot[c];
        release_credits = need[c];
        release_page    = replay_page[c];
        release_rid     = replay_rid[c];
      end
    end
  end

  assign release_cls  = pick;
  assign release_need = need;

  always_comb begin
    for (int c = 0; c < 3; c++)
      release_take[c] = release_valid && pick == 2'(c);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_dep <= '0;
      c_dep <= '0;
      turn  <= '0;
    end else if (release_valid) begin
      if (pick == CLS_P)
        p_dep <= p_dep + SEQ_W'(1);
      if (pick == CLS_CPL)
        c_dep <= c_dep + SEQ_W'(1);
      turn <= (pick == 2'd2) ? 2'd0 : pick + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && release_valid) begin
      for (int c = 0; c < 3; c++)
        if (pick == 2'(c))
          assert (credit_hdr[c] != '0 && credit_data[c] >= CRD_DATA_W'(release_credits))
            else $error("release without egress credits");
    end
  end

endmodule
