--- a/rtl/ntb_data_buf.sv
+++ b/rtl/ntb_data_buf.sv
@@ -141,11 +141,29 @@
       checks_on <= 1'b1;
   end
 
+  // posted words written and not yet read by egress, for the assertions only
+  logic [P_WORDS-1:0] word_held;
+
   always_ff @(posedge clk) begin
-    if (checks_on && rst_n) begin
+    if (!rst_n) begin
+      word_held <= '0;
+    end else begin
+      if (read_valid && phase_odd && read_addr < WORD_W'(P_WORD_BASE + P_WORDS))
+        word_held[7'(read_addr)] <= 1'b0;
       for (int h = 0; h < 2; h++)
+        if (p_done[h])
+          word_held[7'(stage_addr[h])] <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (checks_on && rst_n) begin
+      for (int h = 0; h < 2; h++) begin
         assert (!(stage_load[h] && stage_valid[h] && !stage_write[h]))
           else $error("data staging of half %0d overwritten before its write", h);
+        assert (!(stage_write[h] && stage_cls[h] == CLS_P && word_held[7'(stage_addr[h])]))
+          else $error("posted word %0d written while its TLP is held", stage_addr[h]);
+      end
       assert (!(read_valid && !phase_odd))
         else $error("data read in a write phase");
     end
--- a/rtl/ntb_egress.sv
+++ b/rtl/ntb_egress.sv
@@ -14,7 +14,10 @@
   input  logic [TLP_CRD_W-1:0]               release_credits,
   input  logic [TR_PAGE_W-1:0]               release_page,
   input  logic [RID_W-1:0]                   release_rid,
+  input  logic                               release_bypass,
+  input  logic                               retire_pending,
   output logic                               egress_room,
+  output logic                               egress_empty,
 
   // header reads, even cycles
   output logic                               header_request,
@@ -30,6 +33,10 @@
   input  logic [WORD_W-1:0]                  cpl_written,
   input  logic [NP_WORDS-1:0]                np_written,
 
+  // end of the words of a posted TLP that parks from ingress
+  input  logic                               park_valid,
+  input  logic [6:0]                         park_word_end,
+
   // egress port
   output logic                               egr_valid,
   input  logic                               egr_ready,
@@ -57,7 +64,8 @@
   logic                      command_tail;
   logic                      command_pop;
 
-  assign egress_room = command_count != 2'd2;
+  assign egress_room  = command_count != 2'd2;
+  assign egress_empty = command_count == 2'd0;
 
   for (genvar e = 0; e < 2; e++) begin : g_command
     logic                 push_here;
@@ -144,7 +152,7 @@
   logic [3:0]           head_beats;
   logic [2:0]           head_words;
   logic [2:0]           word_index;
-  logic [WORD_W-1:0]    p_read;
+  logic [6:0]           p_read;
   logic [WORD_W-1:0]    cpl_read;
   logic [6:0]           cpl_index;
   logic                 word_available;
@@ -153,12 +161,19 @@
   logic                 queue_word_valid;
   logic                 word_last;
   logic [3:0]           np_index;
+  logic                 head_bypass;
+  logic [6:0]           bypass_word;
+  logic [2:0]           bypass_words;
+  logic [6:0]           p_position;
+  logic                 p_step;
+  logic                 p_skip;
 
   always_comb begin
     head_beats     = 4'((command_credits[command_head] + TLP_CRD_W'(1)) >> 1);
     head_words     = 3'((head_beats + 4'd1) >> 1);
     np_index       = 4'(command_slot[command_head] - SLOT_W'(NP_SLOT_BASE));
     word_last      = word_index + 3'd1 == head_words;
+    p_position     = head_bypass ? bypass_word : p_read;
     case (command_cls[command_head])
       CLS_NP: begin
         data_read_addr = WORD_W'(NP_WORD_BASE) + WORD_W'(np_index);
@@ -169,8 +184,10 @@
         word_available = cpl_written != cpl_read;
       end
       default: begin
-        data_read_addr = WORD_W'(P_WORD_BASE) + WORD_W'(p_read[6:0]);
-        word_available = p_written != p_read;
+        // The read position is never more than 112 words behind the words written, and a bypass is read only
+        // once the words of every older posted TLP are written, so seven bits and an equality compare suffice.
+        data_read_addr = WORD_W'(P_WORD_BASE) + WORD_W'(p_position);
+        word_available = p_written[6:0] != p_position;
       end
     endcase
     data_read_valid = phase_odd && command_count != 2'd0 && word_index != head_words && word_available;
@@ -179,6 +196,36 @@
     command_pop     = command_count != 2'd0
                    && (command_header_done[command_head] || (header_capture && header_index == command_head))
                    && (word_index == head_words || (word_capture && word_last));
+
+    // a bypass leaves the pointer where it is, and the last parked miss moves it past the bypassed words
+    p_step = word_capture && command_cls[command_head] == CLS_P && !head_bypass;
+    p_skip = command_pop && !head_bypass && !retire_pending;
+  end
+
+  // A bypass starts where the words of the last TLP to park end, and no TLP parks from its right to its
+  // retirement, so one pointer follows the parks and then reads the bypass. TLPs may park again while the
+  // last parked miss is still read, so the bypass's word count is kept for the skip at its pop.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      head_bypass  <= 1'b0;
+      bypass_word  <= '0;
+      bypass_words <= '0;
+    end else begin
+      if (release_valid && command_count == 2'd0)
+        head_bypass <= release_bypass;
+      else if (command_pop)
+        head_bypass <= 1'b0;
+
+      if (park_valid)
+        bypass_word <= park_word_end;
+      else if (word_capture && head_bypass)
+        bypass_word <= bypass_word + 7'd1;
+
+      if (command_pop && head_bypass)
+        bypass_words <= head_words;
+      else if (p_skip)
+        bypass_words <= '0;
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -212,8 +259,6 @@
       word_pending <= data_read_valid;
       if (word_capture) begin
         word_index <= word_index + 3'd1;
-        if (command_cls[command_head] == CLS_P)
-          p_read <= p_read + WORD_W'(1);
         if (command_cls[command_head] == CLS_CPL) begin
           cpl_read  <= cpl_read + WORD_W'(1);
           cpl_index <= (int'(cpl_index) == CPL_WORDS - 1) ? '0 : cpl_index + 7'd1;
@@ -221,6 +266,7 @@
       end
       if (command_pop)
         word_index <= '0;
+      p_read <= p_read + 7'(p_step) + (p_skip ? 7'(bypass_words) : '0);
     end
   end
 
@@ -443,12 +489,35 @@
       checks_on <= 1'b1;
   end
 
+  // slot of the last parked miss to leave before a retirement, for the assertions only
+  logic [SLOT_W-1:0] retire_slot;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      retire_slot <= '0;
+    else if (release_valid && release_cls == CLS_P && release_replay && retire_pending)
+      retire_slot <= release_slot;
+  end
+
   always_ff @(posedge clk) begin
     if (checks_on && rst_n) begin
       assert (!(release_valid && command_count == 2'd2))
         else $error("release into a full egress queue");
       assert (!(data_read_valid && !phase_odd))
         else $error("data read in a write phase");
+      assert (!(command_count != 2'd0 && command_cls[command_head] == CLS_P && word_index != head_words)
+              || 7'(p_written[6:0] - p_position) <= 7'(4 * P_SLOTS))
+        else $error("posted read position %0d beyond the words written", p_position);
+
+      // The skip relies on the retirement coming before the last parked miss pops, so a change in the
+      // latency of either moves the skip to another TLP or loses it under the next bypass.
+      assert (!(p_skip && bypass_words != '0)
+              || (command_cls[command_head] == CLS_P && command_replay[command_head]
+                  && command_slot[command_head] == retire_slot))
+        else $error("skip of %0d bypassed words at the pop of slot %0d, not the last parked miss (slot %0d)",
+                    bypass_words, command_slot[command_head], retire_slot);
+      assert (!(command_pop && head_bypass && bypass_words != '0))
+        else $error("bypass popped before the skip of the previous bypass");
     end
   end
 
--- a/rtl/ntb_hdr_store.sv
+++ b/rtl/ntb_hdr_store.sv
@@ -62,10 +62,26 @@
       checks_on <= 1'b1;
   end
 
+  // slots written and not yet read by egress, for the assertions only
+  logic [HDR_SLOTS-1:0] slot_held;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      slot_held <= '0;
+    end else begin
+      if (egress_grant)
+        slot_held[egress_slot] <= 1'b0;
+      if (write_valid && phase_odd)
+        slot_held[write_slot] <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (checks_on && rst_n) begin
       assert (!(write_valid && !phase_odd))
         else $error("header write in a read phase");
+      assert (!(write_valid && phase_odd && write_slot < SLOT_W'(P_SLOTS) && slot_held[write_slot]))
+        else $error("posted slot %0d written while its TLP is held", write_slot);
     end
   end
 
--- a/rtl/ntb_ing_parse.sv
+++ b/rtl/ntb_ing_parse.sv
@@ -52,6 +52,7 @@
   output logic                               push_ro,
   output logic [TLP_CRD_W-1:0]               push_credits,
   output logic [ENTRY_W-1:0]                 push_entry,
+  output logic [6:0]                         p_word_end,
   input  logic [2:0]                         replay_free,
   input  logic [2:0]                         untranslated_any,
 
@@ -309,6 +310,10 @@
     push_entry        = result_entry;
   end
 
+  // The next header is loaded at the earliest in the push cycle, so in that cycle the posted word
+  // pointer still ends the pushed TLP's words.
+  assign p_word_end = p_word_next;
+
   // lookup of untranslated heads: read the header on an even cycle, take
   // its key on the odd one, compare on the next odd cycle and move on the
   // even cycle after, so ingress keeps every even lookup slot
--- a/rtl/ntb_order_lists.sv
+++ b/rtl/ntb_order_lists.sv
@@ -75,7 +75,8 @@
   output logic [2:0][TLP_CRD_W-1:0]          replay_next_credits,
 
   output logic [2:0]                         replay_free,
-  output logic [2:0]                         untranslated_any
+  output logic [2:0]                         untranslated_any,
+  output logic                               posted_replay_last
 );
 
   localparam int REPLAY_SIZE [3] = '{P_REPLAY, NP_REPLAY, CPL_REPLAY};
@@ -683,6 +684,8 @@
     end
   end
 
+  assign posted_replay_last = ring_count[CLS_P] == 3'd1;
+
   // The checks start once a reset has acted, because a random power-up state proves nothing. Only the
   // assertions read this flag.
   logic checks_on = 1'b0;
--- a/rtl/ntb_pkg.sv
+++ b/rtl/ntb_pkg.sv
@@ -28,8 +28,11 @@
   localparam int NP_REPLAY  = 5;
   localparam int CPL_REPLAY = 5;
 
+  // bypassed posted TLPs that may await retirement
+  localparam int P_BYPASSED = 1;
+
   // advertised flow-control credits on ing_
-  localparam int P_HDR_CREDITS    = P_SLOTS;
+  localparam int P_HDR_CREDITS    = P_SLOTS - P_BYPASSED;
   localparam int NP_HDR_CREDITS   = NP_SLOTS;
   localparam int CPL_HDR_CREDITS  = CPL_SLOTS;
   localparam int P_DATA_CREDITS   = 4 * P_WORDS - 3 * P_SLOTS;
@@ -50,6 +53,7 @@
   localparam int H_RID_LO   = 16;
   localparam int H_FUNC_LO  = 16;
   localparam int H_BUS_LO   = 24;
+  localparam int BUS_W      = 8;
   localparam int H_TAG_LO   = 32;
   localparam int H_CID_LO   = 48;
   localparam int H_ADDR_LO  = 64;
--- a/rtl/ntb_port.sv
+++ b/rtl/ntb_port.sv
@@ -125,6 +125,8 @@
   logic [2:0][RID_W-1:0]      replay_rid;
   logic [2:0]                 replay_free;
   logic [2:0]                 untranslated_any;
+  logic                       posted_replay_last;
+  logic [2:0]                 park_free;
   logic [2:0][SEQ_W-1:0]      class_stay_pseq;
   logic [2:0][SEQ_W-1:0]      class_stay_cseq;
   logic [2:0][TLP_CRD_W-1:0]  class_stay_credits;
@@ -150,12 +152,18 @@
   logic [2:0]                 release_take;
   logic [2:0]                 release_from_replay;
   logic                       egress_room;
+  logic                       egress_empty;
   logic [2:0][CRD_HDR_W-1:0]  credit_hdr;
   logic [2:0][CRD_DATA_W-1:0] credit_data;
   logic [2:0][CRD_HDR_W-1:0]  credit_hdr_kept;
   logic [2:0][CRD_DATA_W-1:0] credit_data_kept;
   logic [2:0][CRD_DATA_W-1:0] credit_data_class;
   logic [2:0][CRD_DATA_W-1:0] credit_data_replay;
+  logic                       release_bypass;
+  logic                       retire_pending;
+  logic                       park_hold;
+  logic                       posted_park;
+  logic [6:0]                 p_word_end;
 
   // cache and walker
   logic                       fill_valid;
@@ -199,6 +207,14 @@
   // a non-posted slot and its data word are reused only once the TLP has left
   assign np_free_valid = done_valid && done_cls == CLS_NP;
 
+  // no posted TLP parks while a right is held or a bypassed TLP awaits retirement
+  always_comb begin
+    park_free        = replay_free;
+    park_free[CLS_P] = replay_free[CLS_P] && !park_hold;
+  end
+
+  assign posted_park = push_valid && push_replay && push_cls == CLS_P;
+
   ntb_ing_parse u_ing_parse (
     .clk                (clk),
     .rst_n              (rst_n),
@@ -239,7 +255,8 @@
     .push_ro            (push_ro),
     .push_credits       (push_credits),
     .push_entry         (push_entry),
-    .replay_free        (replay_free),
+    .p_word_end         (p_word_end),
+    .replay_free        (park_free),
     .untranslated_any   (untranslated_any),
     .class_valid        (class_valid),
     .class_untranslated (class_untranslated),
@@ -414,7 +431,8 @@
     .replay_next_cseq    (replay_next_cseq),
     .replay_next_credits (replay_next_credits),
     .replay_free         (replay_free),
-    .untranslated_any    (untranslated_any)
+    .untranslated_any    (untranslated_any),
+    .posted_replay_last  (posted_replay_last)
   );
 
   ntb_release u_release (
@@ -422,6 +440,7 @@
     .rst_n               (rst_n),
     .cfg_ro_enable       (ro_enable),
     .egress_room         (egress_room),
+    .egress_empty        (egress_empty),
     .class_valid         (class_valid),
     .class_untranslated  (class_untranslated),
     .class_slot          (class_slot),
@@ -454,6 +473,13 @@
     .replay_next_pseq    (replay_next_pseq),
     .replay_next_cseq    (replay_next_cseq),
     .replay_next_credits (replay_next_credits),
+    .push_valid          (push_valid),
+    .push_replay         (push_replay),
+    .push_untranslated   (push_untranslated),
+    .push_cls            (push_cls),
+    .push_ido            (write_header[H_IDO]),
+    .push_bus            (write_header[H_BUS_LO +: BUS_W]),
+    .posted_replay_last  (posted_replay_last),
     .credit_hdr          (credit_hdr),
     .credit_data         (credit_data),
     .credit_hdr_kept     (credit_hdr_kept),
@@ -469,7 +495,10 @@
     .release_rid         (release_rid),
     .release_take        (release_take),
     .release_from_replay (release_from_replay),
-    .p_dep               (p_dep)
+    .p_dep               (p_dep),
+    .release_bypass      (release_bypass),
+    .retire_pending      (retire_pending),
+    .park_hold           (park_hold)
   );
 
   ntb_credit u_credit (
@@ -507,7 +536,10 @@
     .release_credits (release_credits),
     .release_page    (release_page),
     .release_rid     (release_rid),
+    .release_bypass  (release_bypass),
+    .retire_pending  (retire_pending),
     .egress_room     (egress_room),
+    .egress_empty    (egress_empty),
     .header_request  (header_request),
     .header_slot     (header_slot),
     .header_grant    (header_grant),
@@ -518,6 +550,8 @@
     .p_written       (p_written),
     .cpl_written     (cpl_written),
     .np_written      (np_written),
+    .park_valid      (posted_park),
+    .park_word_end   (p_word_end),
     .egr_valid       (egr_valid),
     .egr_ready       (egr_ready),
     .egr_sop         (egr_sop),
--- a/rtl/ntb_release.sv
+++ b/rtl/ntb_release.sv
@@ -6,6 +6,7 @@
 
   input  logic                               cfg_ro_enable,
   input  logic                               egress_room,
+  input  logic                               egress_empty,
 
   // class heads
   input  logic [2:0]                         class_valid,
@@ -45,6 +46,15 @@
   input  logic [2:0][SEQ_W-1:0]              replay_next_cseq,
   input  logic [2:0][TLP_CRD_W-1:0]          replay_next_credits,
 
+  // arrivals, for the shared bus number and the bypass right
+  input  logic                               push_valid,
+  input  logic                               push_replay,
+  input  logic                               push_untranslated,
+  input  logic [1:0]                         push_cls,
+  input  logic                               push_ido,
+  input  logic [BUS_W-1:0]                   push_bus,
+  input  logic                               posted_replay_last,
+
   // egress credits, and the counters after this cycle for each outcome
   input  logic [2:0][CRD_HDR_W-1:0]          credit_hdr,
   input  logic [2:0][CRD_DATA_W-1:0]         credit_data,
@@ -63,12 +73,28 @@
 
   output logic [2:0]                         release_take,
   output logic [2:0]                         release_from_replay,
-  output logic [SEQ_W-1:0]                   p_dep
+  output logic [SEQ_W-1:0]                   p_dep,
+
+  // bypass of parked posted misses
+  output logic                               release_bypass,
+  output logic                               retire_pending,
+  output logic                               park_hold
 );
 
   logic [SEQ_W-1:0] c_dep;
   logic [1:0]       turn;
 
+  // bypass state
+  logic [BUS_W-1:0]    shared_bus;
+  logic                bus_shared;
+  logic                posted_right;
+  logic                bypass_ready;
+  logic                retire_step;
+
+  assign bypass_ready = posted_right && replay_valid[CLS_P] && !retire_pending;
+  assign retire_step  = retire_pending && !replay_valid[CLS_P];
+  assign park_hold    = posted_right || retire_pending;
+
   // flags formed in the previous cycle
   logic       p_class_in_order;
   logic       p_replay_in_order;
@@ -87,7 +113,8 @@
   logic [2:0] eligible;
 
   always_comb begin
-    class_ready[CLS_P]    = class_valid[CLS_P] && !class_untranslated[CLS_P] && p_class_in_order;
+    class_ready[CLS_P]    = (class_valid[CLS_P] && !class_untranslated[CLS_P] && p_class_in_order)
+                         || bypass_ready;
     replay_ready[CLS_P]   = replay_valid[CLS_P] && replay_filled[CLS_P] && p_replay_in_order;
 
     class_ready[CLS_NP]   = class_valid[CLS_NP] && !class_untranslated[CLS_NP] && class_clear[CLS_NP];
@@ -98,11 +125,13 @@
     replay_ready[CLS_CPL] = replay_valid[CLS_CPL] && replay_filled[CLS_CPL] && cpl_replay_in_order
                          && (replay_clear[CLS_CPL] || (replay_ro[CLS_CPL] && cfg_ro_enable));
 
+    // egress keeps one bypass pointer, so while a bypass is under way a posted TLP only enters an empty egress queue
     for (int c = 0; c < 3; c++) begin
       take_replay[c] = replay_ready[c];
       need[c]        = take_replay[c] ? replay_credits[c] : class_credits[c];
       candidate[c]   = replay_ready[c] ? replay_room[c] : class_ready[c] && class_room[c];
-      eligible[c]    = candidate[c] && egress_room && header_room[c];
+      eligible[c]    = candidate[c] && header_room[c]
+                    && ((2'(c) == CLS_P && park_hold) ? egress_empty : egress_room);
     end
   end
 
@@ -147,6 +176,12 @@
       release_take[c] = release_valid && pick == 2'(c);
   end
 
+  // a bypass leaves out of order and does not step p_dep, which a retirement step does later
+  logic posted_step;
+
+  assign release_bypass = release_take[CLS_P] && !take_replay[CLS_P] && !p_class_in_order;
+  assign posted_step    = (release_take[CLS_P] && !release_bypass) || retire_step;
+
   // Flags of the next cycle. Each compare is made for every outcome of this
   // cycle's decision, which then only selects one.
   function automatic logic in_order(input logic [SEQ_W-1:0] stay_seq, input logic [SEQ_W-1:0] next_seq,
@@ -216,9 +251,9 @@
     end
 
     p_class_in_order_next    = in_order(class_stay_pseq[CLS_P], class_next_pseq[CLS_P], class_advance[CLS_P],
-                                        release_take[CLS_P], p_dep);
+                                        posted_step, p_dep);
     p_replay_in_order_next   = in_order(replay_stay_pseq[CLS_P], replay_next_pseq[CLS_P], from_replay[CLS_P],
-                                        release_take[CLS_P], p_dep);
+                                        posted_step, p_dep);
     cpl_class_in_order_next  = in_order(class_stay_cseq[CLS_CPL], class_next_cseq[CLS_CPL],
                                         class_advance[CLS_CPL], release_take[CLS_CPL], c_dep);
     cpl_replay_in_order_next = in_order(replay_stay_cseq[CLS_CPL], replay_next_cseq[CLS_CPL],
@@ -251,15 +286,63 @@
       p_dep <= '0;
       c_dep <= '0;
       turn  <= '0;
-    end else if (release_valid) begin
-      if (pick == CLS_P)
+    end else begin
+      if (posted_step)
         p_dep <= p_dep + SEQ_W'(1);
-      if (pick == CLS_CPL)
-        c_dep <= c_dep + SEQ_W'(1);
-      turn <= (pick == 2'd2) ? 2'd0 : pick + 2'd1;
+      if (release_valid) begin
+        if (pick == CLS_CPL)
+          c_dep <= c_dep + SEQ_W'(1);
+        turn <= (pick == 2'd2) ? 2'd0 : pick + 2'd1;
+      end
+    end
+  end
+
+  // shared bus number of the parked posted misses, and the right of the posted class head
+  logic posted_park;
+  logic posted_move;
+  logic bus_differs;
+  logic replay_empties;
+  logic right_given;
+
+  always_comb begin
+    posted_park    = push_valid && push_replay && push_cls == CLS_P;
+    posted_move    = move_valid && move_cls == CLS_P;
+    bus_differs    = push_bus != shared_bus;
+    replay_empties = !replay_valid[CLS_P] || (posted_replay_last && from_replay[CLS_P]);
+    right_given    = push_valid && !push_replay && !push_untranslated && push_cls == CLS_P && push_ido
+                  && !class_valid[CLS_P] && replay_valid[CLS_P] && bus_shared && bus_differs;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      shared_bus <= '0;
+      bus_shared <= 1'b0;
+    end else if (posted_park && replay_empties) begin
+      shared_bus <= push_bus;
+      bus_shared <= 1'b1;
+    end else if ((posted_park && bus_differs) || posted_move) begin
+      bus_shared <= 1'b0;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      posted_right <= 1'b0;
+    else if (class_valid[CLS_P])
+      posted_right <= posted_right && !from_class[CLS_P];
+    else
+      posted_right <= right_given;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      retire_pending <= 1'b0;
+    else if (release_bypass)
+      retire_pending <= 1'b1;
+    else if (retire_step)
+      retire_pending <= 1'b0;
+  end
+
   // The checks start once a reset has acted, because a random power-up state proves nothing. Only the
   // assertions read this flag.
   logic checks_on = 1'b0;
@@ -269,6 +352,15 @@
   end
 
   always_ff @(posedge clk) begin
+    if (checks_on && rst_n) begin
+      assert (!(release_take[CLS_P] && !release_bypass && retire_step))
+        else $error("posted release in order during a retirement step");
+      assert (!((posted_park || posted_move) && release_bypass))
+        else $error("posted park in the cycle of a bypass");
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (checks_on && rst_n && release_valid) begin
       for (int c = 0; c < 3; c++)
         if (pick == 2'(c))
