package ntb_pkg;

  // sizing
  localparam int CACHE_ENTRIES = 19;
  localparam int ENTRY_W       = 5;

  localparam int HDR_SLOTS     = 64;
  localparam int SLOT_W        = 6;
  localparam int DATA_WORDS    = 256;
  localparam int WORD_W        = 8;
  localparam int REPLAY_ENTRIES = 16;
  localparam int REPLAY_W      = 4;
  localparam int SEQ_W         = 6;

  // traffic classes
  localparam logic [1:0] CLS_P   = 2'd0;
  localparam logic [1:0] CLS_NP  = 2'd1;
  localparam logic [1:0] CLS_CPL = 2'd2;

  // header slots, data words and replay entries by class
  localparam int P_SLOTS    = 28;
  localparam int NP_SLOTS   = 16;
  localparam int CPL_SLOTS  = 20;
  localparam int P_WORDS    = 128;
  localparam int NP_WORDS   = 16;
  localparam int CPL_WORDS  = 112;
  localparam int P_REPLAY   = 6;
  localparam int NP_REPLAY  = 5;
  localparam int CPL_REPLAY = 5;

  // advertised flow-control credits on ing_
  localparam int P_HDR_CREDITS    = P_SLOTS;
  localparam int NP_HDR_CREDITS   = NP_SLOTS;
  localparam int CPL_HDR_CREDITS  = CPL_SLOTS;
  localparam int P_DATA_CREDITS   = 4 * P_WORDS - 3 * P_SLOTS;
  localparam int NP_DATA_CREDITS  = NP_SLOTS;
  localparam int CPL_DATA_CREDITS = 4 * CPL_WORDS - 3 * CPL_SLOTS;

  // egress credit counters
  localparam int CRD_HDR_W  = 8;
  localparam int CRD_DATA_W = 12;

  // header beat fields
  localparam int H_CLS_LO   = 0;
  localparam int H_DATA     = 2;
  localparam int H_RO       = 3;
  localparam int H_IDO      = 4;
  localparam int H_LEN_LO   = 8;
  localparam int LEN_W      = 7;
  localparam int H_RID_LO   = 16;
  localparam int H_FUNC_LO  = 16;
  localparam int H_BUS_LO   = 24;
  localparam int H_TAG_LO   = 32;
  localparam int H_CID_LO   = 48;
  localparam int H_ADDR_LO  = 64;
  localparam int H_PAGE_LO  = 85;
  localparam int H_WIN_LO   = 96;

  // translation key and result
  localparam int FUNC_W     = 8;
  localparam int WIN_W      = 3;
  localparam int PAGE_W     = 11;
  localparam int KEY_W      = 1 + FUNC_W + WIN_W + PAGE_W;
  localparam int TR_PAGE_W  = 43;
  localparam int RID_W      = 16;

  // data credits (16 bytes each) of a payload of len_dw double words
  function automatic logic [4:0] data_credits(input logic has_data, input logic [LEN_W-1:0] len_dw);
    logic [LEN_W:0] rounded;
    rounded = {1'b0, len_dw} + (LEN_W + 1)'(3);
    return has_data ? rounded[LEN_W-1:2] : 5'd0;
  endfunction

  // data beats (32 bytes each) of a payload of len_dw double words
  function automatic logic [3:0] data_beats(input logic has_data, input logic [LEN_W-1:0] len_dw);
    logic [LEN_W:0] rounded;
    rounded = {1'b0, len_dw} + (LEN_W + 1)'(7);
    return has_data ? rounded[LEN_W-1:3] : 4'd0;
  endfunction

  // class ranges of header slots, data words and replay entries
  localparam int P_SLOT_BASE     = 0;
  localparam int NP_SLOT_BASE    = P_SLOTS;
  localparam int CPL_SLOT_BASE   = P_SLOTS + NP_SLOTS;
  localparam int P_WORD_BASE     = 0;
  localparam int CPL_WORD_BASE   = P_WORDS;
  localparam int NP_WORD_BASE    = P_WORDS + CPL_WORDS;
  localparam int P_REPLAY_BASE   = 0;
  localparam int NP_REPLAY_BASE  = P_REPLAY;
  localparam int CPL_REPLAY_BASE = P_REPLAY + NP_REPLAY;

  // data credits of one TLP, 0 to 16
  localparam int TLP_CRD_W  = 5;

  // cache key of a header beat
  function automatic logic [KEY_W-1:0] header_key(input logic [255:0] header);
    logic kind;
    kind = header[H_CLS_LO +: 2] == CLS_CPL;
    return {kind,
            header[H_FUNC_LO +: FUNC_W],
            kind ? {WIN_W{1'b0}} : header[H_WIN_LO +: WIN_W],
            kind ? {PAGE_W{1'b0}} : header[H_PAGE_LO +: PAGE_W]};
  endfunction

  // translated header: requester ID always, address page for requests only
  function automatic logic [255:0] translate_header(input logic [255:0] header,
                                                    input logic [TR_PAGE_W-1:0] page,
                                                    input logic [RID_W-1:0] rid);
    logic [255:0] result;
    result = header;
    result[H_RID_LO +: RID_W] = rid;
    if (header[H_CLS_LO +: 2] != CLS_CPL)
      result[H_PAGE_LO +: TR_PAGE_W] = page;
    return result;
  endfunction

endpackage
