module ntb_port
  import ntb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ingress stream and flow-control credit returns
  input  logic                  ing_valid,
  output logic                  ing_ready,
  input  logic                  ing_sop,
  input  logic [255:0]          ing_data,
  output logic                  ing_fc_valid,
  output logic [1:0]            ing_fc_cls,
  output logic [4:0]            ing_fc_data,

  // egress stream and credits
  output logic                  egr_valid,
  input  logic                  egr_ready,
  output logic                  egr_sop,
  output logic                  egr_eop,
  output logic [255:0]          egr_data,
  input  logic [2:0]            crd_hdr,
  input  logic [23:0]           crd_data,

  // miss requests to the walker
  output logic                  mreq_valid,
  output logic                  mreq_kind,
  output logic [FUNC_W-1:0]     mreq_func,
  output logic [WIN_W-1:0]      mreq_window,
  output logic [PAGE_W-1:0]     mreq_page,
  output logic [ENTRY_W-1:0]    mreq_entry,
  input  logic                  mreq_credit,

  // fills and invalidates from the walker
  input  logic                  mfill_valid,
  input  logic                  mfill_inval,
  input  logic [ENTRY_W-1:0]    mfill_entry,
  input  logic                  mfill_kind,
  input  logic [FUNC_W-1:0]     mfill_func,
  input  logic [WIN_W-1:0]      mfill_window,
  input  logic                  mfill_all,
  input  logic [TR_PAGE_W-1:0]  mfill_page,
  input  logic [RID_W-1:0]      mfill_rid,

  // configuration
  input  logic                  cfg_ro_enable,

  // scan
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // cycle phase: even cycles look up ingress headers, read headers and write
  // data; odd cycles write headers, read data and look up waiting heads
  logic phase_odd;

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase_odd <= 1'b0;
    else
      phase_odd <= !phase_odd;
  end

  // parser
  logic                       np_free_valid;
  logic                       beat_valid;
  logic                       beat_high;
  logic [WORD_W-1:0]          beat_addr;
  logic [1:0]                 beat_cls;
  logic                       beat_complete;
  logic [255:0]               beat_data;
  logic                       np_clear_valid;
  logic [3:0]                 np_clear_index;
  logic                       lookup_valid;
  logic [KEY_W-1:0]           lookup_key;
  logic                       result_hit;
  logic                       result_wait;
  logic [ENTRY_W-1:0]         result_entry;
  logic [TR_PAGE_W-1:0]       result_page;
  logic [RID_W-1:0]           result_rid;
  logic                       write_valid;
  logic [SLOT_W-1:0]          write_slot;
  logic [255:0]               write_header;
  logic                       write_translate;
  logic                       push_valid;
  logic                       push_replay;
  logic                       push_untranslated;
  logic [1:0]                 push_cls;
  logic [SLOT_W-1:0]          push_slot;
  logic [SEQ_W-1:0]           push_pseq;
  logic [SEQ_W-1:0]           push_cseq;
  logic                       push_ro;
  logic [TLP_CRD_W-1:0]       push_credits;
  logic [ENTRY_W-1:0]         push_entry;
  logic                       head_read_request;
  logic [SLOT_W-1:0]          head_read_slot;
  logic                       head_read_grant;
  logic [255:0]               header_read_data;
  logic                       move_valid;
  logic [1:0]                 move_cls;
  logic [ENTRY_W-1:0]         move_entry;
  logic                       move_filled;
  logic [TR_PAGE_W-1:0]       move_page;
  logic [RID_W-1:0]           move_rid;

  // lists
  logic [2:0]                 class_valid;
  logic [2:0]                 class_untranslated;
  logic [2:0][SLOT_W-1:0]     class_slot;
  logic [2:0][SEQ_W-1:0]      class_pseq;
  logic [2:0][SEQ_W-1:0]      class_cseq;
  logic [2:0]                 class_clear;
  logic [2:0]                 class_ro;
  logic [2:0][TLP_CRD_W-1:0]  class_credits;
  logic [2:0]                 replay_valid;
  logic [2:0]                 replay_filled;
  logic [2:0][SLOT_W-1:0]     replay_slot;
  logic [2:0][SEQ_W-1:0]      replay_pseq;
  logic [2:0][SEQ_W-1:0]      replay_cseq;
  logic [2:0]                 replay_clear;
  logic [2:0]                 replay_ro;
  logic [2:0][TLP_CRD_W-1:0]  replay_credits;
  logic [2:0][TR_PAGE_W-1:0]  replay_page;
  logic [2:0][RID_W-1:0]      replay_rid;
  logic [2:0]                 replay_free;
  logic [2:0]                 untranslated_any;
  logic [2:0][SEQ_W-1:0]      class_stay_pseq;
  logic [2:0][SEQ_W-1:0]      class_stay_cseq;
  logic [2:0][TLP_CRD_W-1:0]  class_stay_credits;
  logic [2:0][SEQ_W-1:0]      class_next_pseq;
  logic [2:0][SEQ_W-1:0]      class_next_cseq;
  logic [2:0][TLP_CRD_W-1:0]  class_next_credits;
  logic [2:0][SEQ_W-1:0]      replay_stay_pseq;
  logic [2:0][SEQ_W-1:0]      replay_stay_cseq;
  logic [2:0][TLP_CRD_W-1:0]  replay_stay_credits;
  logic [2:0][SEQ_W-1:0]      replay_next_pseq;
  logic [2:0][SEQ_W-1:0]      replay_next_cseq;
  logic [2:0][TLP_CRD_W-1:0]  replay_next_credits;

  // release
  logic                       release_valid;
  logic [1:0]                 release_cls;
  logic                       release_replay;
  logic [SLOT_W-1:0]          release_slot;
  logic [TLP_CRD_W-1:0]       release_credits;
  logic [TR_PAGE_W-1:0]       release_page;
  logic [RID_W-1:0]           release_rid;
  logic [SEQ_W-1:0]           p_dep;
  logic [2:0]                 release_take;
  logic [2:0]                 release_from_replay;
  logic                       egress_room;
  logic [2:0][CRD_HDR_W-1:0]  credit_hdr;
  logic [2:0][CRD_DATA_W-1:0] credit_data;
  logic [2:0][CRD_HDR_W-1:0]  credit_hdr_kept;
  logic [2:0][CRD_DATA_W-1:0] credit_data_kept;
  logic [2:0][CRD_DATA_W-1:0] credit_data_class;
  logic [2:0][CRD_DATA_W-1:0] credit_data_replay;

  // cache and walker
  logic                       fill_valid;
  logic [ENTRY_W-1:0]         fill_entry;
  logic [TR_PAGE_W-1:0]       fill_page;
  logic [RID_W-1:0]           fill_rid;
  logic                       inval_valid;
  logic                       inval_kind;
  logic [FUNC_W-1:0]          inval_func;
  logic [WIN_W-1:0]           inval_window;
  logic                       inval_all;
  logic [CACHE_ENTRIES-1:0]   request_needed;
  logic [CACHE_ENTRIES-1:0]   request_sent;
  logic [CACHE_ENTRIES-1:0][KEY_W-1:0] entry_key;

  // egress
  logic                       header_request;
  logic [SLOT_W-1:0]          header_slot;
  logic                       header_grant;
  logic                       data_read_valid;
  logic [WORD_W-1:0]          data_read_addr;
  logic [511:0]               data_read_data;
  logic [WORD_W-1:0]          p_written;
  logic [WORD_W-1:0]          cpl_written;
  logic [NP_WORDS-1:0]        np_written;
  logic                       done_valid;
  logic [1:0]                 done_cls;
  logic [TLP_CRD_W-1:0]       done_credits;
  logic [SLOT_W-1:0]          done_slot;

  // configuration register
  logic ro_enable;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ro_enable <= 1'b0;
    else
      ro_enable <= cfg_ro_enable;
  end

  // a non-posted slot and its data word are reused only once the TLP has left
  assign np_free_valid = done_valid && done_cls == CLS_NP;

  ntb_ing_parse u_ing_parse (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .phase_odd          (phase_odd),
    .ing_valid          (ing_valid),
    .ing_ready          (ing_ready),
    .ing_sop            (ing_sop),
    .ing_data           (ing_data),
    .np_free_valid      (np_free_valid),
    .np_free_slot       (done_slot),
    .beat_valid         (beat_valid),
    .beat_high          (beat_high),
    .beat_addr          (beat_addr),
    .beat_cls           (beat_cls),
    .beat_complete      (beat_complete),
    .beat_data          (beat_data),
    .np_clear_valid     (np_clear_valid),
    .np_clear_index     (np_clear_index),
    .lookup_valid       (lookup_valid),
    .lookup_key         (lookup_key),
    .result_hit         (result_hit),
    .result_wait        (result_wait),
    .result_entry       (result_entry),
    .result_page        (result_page),
    .result_rid         (result_rid),
    .write_valid        (write_valid),
    .write_slot         (write_slot),
    .write_header       (write_header),
    .write_translate    (write_translate),
    .push_valid         (push_valid),
    .push_replay        (push_replay),
    .push_untranslated  (push_untranslated),
    .push_cls           (push_cls),
    .push_slot          (push_slot),
    .push_pseq          (push_pseq),
    .push_cseq          (push_cseq),
    .push_ro            (push_ro),
    .push_credits       (push_credits),
    .push_entry         (push_entry),
    .replay_free        (replay_free),
    .untranslated_any   (untranslated_any),
    .class_valid        (class_valid),
    .class_untranslated (class_untranslated),
    .class_slot         (class_slot),
    .head_read_request  (head_read_request),
    .head_read_slot     (head_read_slot),
    .head_read_grant    (head_read_grant),
    .head_read_data     (header_read_data),
    .move_valid         (move_valid),
    .move_cls           (move_cls),
    .move_entry         (move_entry),
    .move_filled        (move_filled),
    .move_page          (move_page),
    .move_rid           (move_rid)
  );

  ntb_xlat_cache u_xlat_cache (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lookup_valid   (lookup_valid),
    .lookup_key     (lookup_key),
    .result_hit     (result_hit),
    .result_wait    (result_wait),
    .result_entry   (result_entry),
    .result_page    (result_page),
    .result_rid     (result_rid),
    .fill_valid     (fill_valid),
    .fill_entry     (fill_entry),
    .fill_page      (fill_page),
    .fill_rid       (fill_rid),
    .inval_valid    (inval_valid),
    .inval_kind     (inval_kind),
    .inval_func     (inval_func),
    .inval_window   (inval_window),
    .inval_all      (inval_all),
    .request_needed (request_needed),
    .request_sent   (request_sent),
    .entry_key      (entry_key)
  );

  ntb_miss_if u_miss_if (
    .clk            (clk),
    .rst_n          (rst_n),
    .mreq_valid     (mreq_valid),
    .mreq_kind      (mreq_kind),
    .mreq_func      (mreq_func),
    .mreq_window    (mreq_window),
    .mreq_page      (mreq_page),
    .mreq_entry     (mreq_entry),
    .mreq_credit    (mreq_credit),
    .mfill_valid    (mfill_valid),
    .mfill_inval    (mfill_inval),
    .mfill_entry    (mfill_entry),
    .mfill_kind     (mfill_kind),
    .mfill_func     (mfill_func),
    .mfill_window   (mfill_window),
    .mfill_all      (mfill_all),
    .mfill_page     (mfill_page),
    .mfill_rid      (mfill_rid),
    .request_needed (request_needed),
    .request_sent   (request_sent),
    .entry_key      (entry_key),
    .fill_valid     (fill_valid),
    .fill_entry     (fill_entry),
    .fill_page      (fill_page),
    .fill_rid       (fill_rid),
    .inval_valid    (inval_valid),
    .inval_kind     (inval_kind),
    .inval_func     (inval_func),
    .inval_window   (inval_window),
    .inval_all      (inval_all)
  );

  ntb_data_buf u_data_buf (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .phase_odd      (phase_odd),
    .beat_valid     (beat_valid),
    .beat_high      (beat_high),
    .beat_addr      (beat_addr),
    .beat_cls       (beat_cls),
    .beat_complete  (beat_complete),
    .beat_data      (beat_data),
    .np_clear_valid (np_clear_valid),
    .np_clear_index (np_clear_index),
    .read_valid     (data_read_valid),
    .read_addr      (data_read_addr),
    .read_data      (data_read_data),
    .p_written      (p_written),
    .cpl_written    (cpl_written),
    .np_written     (np_written)
  );

  ntb_hdr_store u_hdr_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .phase_odd       (phase_odd),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_header    (write_header),
    .write_translate (write_translate),
    .write_page      (result_page),
    .write_rid       (result_rid),
    .egress_request  (header_request),
    .egress_slot     (header_slot),
    .egress_grant    (header_grant),
    .lookup_request  (head_read_request),
    .lookup_slot     (head_read_slot),
    .lookup_grant    (head_read_grant),
    .read_data       (header_read_data)
  );

  ntb_order_lists u_order_lists (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .push_valid          (push_valid),
    .push_replay         (push_replay),
    .push_untranslated   (push_untranslated),
    .push_cls            (push_cls),
    .push_slot           (push_slot),
    .push_pseq           (push_pseq),
    .push_cseq           (push_cseq),
    .push_ro             (push_ro),
    .push_credits        (push_credits),
    .push_entry          (push_entry),
    .move_valid          (move_valid),
    .move_cls            (move_cls),
    .move_entry          (move_entry),
    .move_filled         (move_filled),
    .move_page           (move_page),
    .move_rid            (move_rid),
    .pop_valid           (release_valid),
    .pop_replay          (release_replay),
    .pop_cls             (release_cls),
    .fill_valid          (fill_valid),
    .fill_entry          (fill_entry),
    .fill_page           (fill_page),
    .fill_rid            (fill_rid),
    .p_dep               (p_dep),
    .class_valid         (class_valid),
    .class_untranslated  (class_untranslated),
    .class_slot          (class_slot),
    .class_pseq          (class_pseq),
    .class_cseq          (class_cseq),
    .class_clear         (class_clear),
    .class_ro            (class_ro),
    .class_credits       (class_credits),
    .replay_valid        (replay_valid),
    .replay_filled       (replay_filled),
    .replay_slot         (replay_slot),
    .replay_pseq         (replay_pseq),
    .replay_cseq         (replay_cseq),
    .replay_clear        (replay_clear),
    .replay_ro           (replay_ro),
    .replay_credits      (replay_credits),
    .replay_page         (replay_page),
    .replay_rid          (replay_rid),
    .class_stay_pseq     (class_stay_pseq),
    .class_stay_cseq     (class_stay_cseq),
    .class_stay_credits  (class_stay_credits),
    .class_next_pseq     (class_next_pseq),
    .class_next_cseq     (class_next_cseq),
    .class_next_credits  (class_next_credits),
    .replay_stay_pseq    (replay_stay_pseq),
    .replay_stay_cseq    (replay_stay_cseq),
    .replay_stay_credits (replay_stay_credits),
    .replay_next_pseq    (replay_next_pseq),
    .replay_next_cseq    (replay_next_cseq),
    .replay_next_credits (replay_next_credits),
    .replay_free         (replay_free),
    .untranslated_any    (untranslated_any)
  );

  ntb_release u_release (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_ro_enable       (ro_enable),
    .egress_room         (egress_room),
    .class_valid         (class_valid),
    .class_untranslated  (class_untranslated),
    .class_slot          (class_slot),
    .class_pseq          (class_pseq),
    .class_cseq          (class_cseq),
    .class_clear         (class_clear),
    .class_ro            (class_ro),
    .class_credits       (class_credits),
    .replay_valid        (replay_valid),
    .replay_filled       (replay_filled),
    .replay_slot         (replay_slot),
    .replay_pseq         (replay_pseq),
    .replay_cseq         (replay_cseq),
    .replay_clear        (replay_clear),
    .replay_ro           (replay_ro),
    .replay_credits      (replay_credits),
    .replay_page         (replay_page),
    .replay_rid          (replay_rid),
    .move_valid          (move_valid),
    .move_cls            (move_cls),
    .class_stay_pseq     (class_stay_pseq),
    .class_stay_cseq     (class_stay_cseq),
    .class_stay_credits  (class_stay_credits),
    .class_next_pseq     (class_next_pseq),
    .class_next_cseq     (class_next_cseq),
    .class_next_credits  (class_next_credits),
    .replay_stay_pseq    (replay_stay_pseq),
    .replay_stay_cseq    (replay_stay_cseq),
    .replay_stay_credits (replay_stay_credits),
    .replay_next_pseq    (replay_next_pseq),
    .replay_next_cseq    (replay_next_cseq),
    .replay_next_credits (replay_next_credits),
    .credit_hdr          (credit_hdr),
    .credit_data         (credit_data),
    .credit_hdr_kept     (credit_hdr_kept),
    .credit_data_kept    (credit_data_kept),
    .credit_data_class   (credit_data_class),
    .credit_data_replay  (credit_data_replay),
    .release_valid       (release_valid),
    .release_cls         (release_cls),
    .release_replay      (release_replay),
    .release_slot        (release_slot),
    .release_credits     (release_credits),
    .release_page        (release_page),
    .release_rid         (release_rid),
    .release_take        (release_take),
    .release_from_replay (release_from_replay),
    .p_dep               (p_dep)
  );

  ntb_credit u_credit (
    .clk                 (clk),
    .rst_n               (rst_n),
    .crd_hdr             (crd_hdr),
    .crd_data            (crd_data),
    .release_take        (release_take),
    .release_from_replay (release_from_replay),
    .class_credits       (class_credits),
    .replay_credits      (replay_credits),
    .credit_hdr          (credit_hdr),
    .credit_data         (credit_data),
    .credit_hdr_kept     (credit_hdr_kept),
    .credit_data_kept    (credit_data_kept),
    .credit_data_class   (credit_data_class),
    .credit_data_replay  (credit_data_replay),
    .done_valid          (done_valid),
    .done_cls            (done_cls),
    .done_credits        (done_credits),
    .ing_fc_valid        (ing_fc_valid),
    .ing_fc_cls          (ing_fc_cls),
    .ing_fc_data         (ing_fc_data)
  );

  ntb_egress u_egress (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .phase_odd       (phase_odd),
    .release_valid   (release_valid),
    .release_cls     (release_cls),
    .release_replay  (release_replay),
    .release_slot    (release_slot),
    .release_credits (release_credits),
    .release_page    (release_page),
    .release_rid     (release_rid),
    .egress_room     (egress_room),
    .header_request  (header_request),
    .header_slot     (header_slot),
    .header_grant    (header_grant),
    .header_data     (header_read_data),
    .data_read_valid (data_read_valid),
    .data_read_addr  (data_read_addr),
    .data_read_data  (data_read_data),
    .p_written       (p_written),
    .cpl_written     (cpl_written),
    .np_written      (np_written),
    .egr_valid       (egr_valid),
    .egr_ready       (egr_ready),
    .egr_sop         (egr_sop),
    .egr_eop         (egr_eop),
    .egr_data        (egr_data),
    .done_valid      (done_valid),
    .done_cls        (done_cls),
    .done_credits    (done_credits),
    .done_slot       (done_slot)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
