--- a/tb/ntb_ref_model.sv
+++ b/tb/ntb_ref_model.sv
@@ -6,7 +6,9 @@
 
   localparam int PORTS = 4;
 
-  localparam int INIT_HDR [3]  = '{P_HDR_CREDITS, NP_HDR_CREDITS, CPL_HDR_CREDITS};
+  // The ECO revision's transaction layer starts with 27 posted header credits. The bench takes 28 with
+  // +posted_hdr_credits=28 only to show the header store overwriting a held slot.
+  int init_hdr [3] = '{27, NP_HDR_CREDITS, CPL_HDR_CREDITS};
   localparam int INIT_DATA [3] = '{P_DATA_CREDITS, NP_DATA_CREDITS, CPL_DATA_CREDITS};
 
   // egress credit limits of the design's counters
@@ -132,7 +134,10 @@
       text = $sformatf("tlp %0d (port %0d, %s", serial, port, class_name[cls]);
       if (ro)
         text = {text, " ro"};
-      text = {text, $sformatf(", func 0x%02h, window %0d, page 0x%03h, len %0d", func(), window(), page(), len_dw)};
+      if (ido)
+        text = {text, " ido"};
+      text = {text, $sformatf(", bus 0x%02h, func 0x%02h, window %0d, page 0x%03h, len %0d", bus(), func(), window(),
+                              page(), len_dw)};
       if (!has_data)
         text = {text, ", no data"};
       return {text, ")"};
@@ -302,6 +307,7 @@
 
     // ingress checks
     longint      last_header_take;
+    longint      ready_from;
     bit          spaced;
 
     // in flight, in ingress order
@@ -347,6 +353,10 @@
     longint      beats_out;
     longint      tlps_out;
     longint      tlps_in;
+    int          bypasses;
+
+    // posted TLPs that left ahead of an earlier posted TLP
+    tlp          ahead[$];
 
     function new(int port_index, config_model config_handle, bit [63:0] seed, pair_counts counts);
       index = port_index;
@@ -371,6 +381,7 @@
       beats_out = 0;
       tlps_out = 0;
       tlps_in = 0;
+      bypasses = 0;
       turns_check = 1'b0;
       turns_skip = 0;
       turns_seen = 0;
@@ -381,7 +392,7 @@
     // state after a core reset: every TLP and credit is dropped
     function void reset_state();
       for (int c = 0; c < 3; c++) begin
-        fc_hdr[c] = INIT_HDR[c];
+        fc_hdr[c] = init_hdr[c];
         fc_data[c] = INIT_DATA[c];
         granted_hdr[c] = 0;
         granted_data[c] = 0;
@@ -401,11 +412,13 @@
       link_bucket = 0;
       last_offer_header_cycle = -100;
       last_header_take = -100;
+      ready_from = 0;
       spaced = 1'b1;
       outstanding = {};
       current = null;
       current_beat = 0;
       returning = {};
+      ahead = {};
       grants_enabled = 1'b0;
       prev_valid = 1'b0;
       prev_ready = 1'b0;
@@ -472,6 +485,44 @@
       return 1'b1;
     endfunction
 
+    // The posted TLPs that a posted TLP passes must share one bus number, and at most one posted TLP
+    // taken after the oldest posted TLP in flight may have left.
+    function void posted_pass(tlp t, int position);
+      int     passed;
+      int     bus;
+      longint oldest;
+      tlp     kept[$];
+
+      passed = 0;
+      bus = -1;
+      for (int i = 0; i < position; i++)
+        if (outstanding[i].cls == CLS_P) begin
+          if (passed != 0 && outstanding[i].bus() != bus)
+            fail($sformatf("port %0d: %s passed posted TLPs of buses 0x%02h and 0x%02h", index, t.describe(), bus,
+                           outstanding[i].bus()));
+          bus = outstanding[i].bus();
+          passed++;
+        end
+      if (passed == 0)
+        return;
+      bypasses++;
+      if (trace)
+        note($sformatf("bypass by %s of %0d posted TLPs of bus 0x%02h", t.describe(), passed, bus));
+
+      oldest = t.take_cycle;
+      foreach (outstanding[i])
+        if (outstanding[i].cls == CLS_P && outstanding[i].take_cycle < oldest)
+          oldest = outstanding[i].take_cycle;
+      foreach (ahead[i])
+        if (ahead[i].take_cycle > oldest)
+          kept.push_back(ahead[i]);
+      if (kept.size() != 0)
+        fail($sformatf("port %0d: %s left ahead of an earlier posted TLP after %s had done so, with the oldest posted TLP still in flight",
+                       index, t.describe(), kept[0].describe()));
+      kept.push_back(t);
+      ahead = kept;
+    endfunction
+
     // ingress: one sampled cycle
     function void ingress_sample(bit valid, bit ready, bit sop, beat_t data);
       bit enabled;
@@ -480,7 +531,7 @@
       if (!valid)
         return;
 
-      if (!ready && spaced && (!sop || now_cycle - last_header_take >= 2))
+      if (!ready && spaced && now_cycle >= ready_from && (!sop || now_cycle - last_header_take >= 2))
         fail($sformatf("port %0d: ing_ready low for a stream whose headers are at least two cycles apart", index));
       if (!ready)
         return;
@@ -603,6 +654,8 @@
         if (!may_pass(t, outstanding[i], ro_ok))
           fail($sformatf("port %0d: %s passed %s, which the ordering table forbids (cfg ro_enable %0d)",
                          index, t.describe(), outstanding[i].describe(), ro_ok));
+      if (t.cls == CLS_P)
+        posted_pass(t, position);
 
       // translation
       cfg.expected(t, t.take_ps, now_ps, headers);
--- a/tb/ntb_tb.sv
+++ b/tb/ntb_tb.sv
@@ -184,6 +184,9 @@
   int           since_fall = 0;
   int           since_rise = 0;
   bit           core_running = 1'b0;
+
+  // ingress from the first edge after rst_n rises
+  bit           early_start = 1'b0;
   longint       core_fall_ps = 0;
 
   function automatic longint ps_now();
@@ -220,7 +223,7 @@
         for (int p = 0; p < PORTS; p++)
           ports[p].reset_state();
       end
-      first_run = rst_n && !core_running && since_rise > 8;
+      first_run = rst_n && !core_running && (since_rise > 8 || early_start);
       if (first_run)
         core_running = 1'b1;
 
@@ -244,8 +247,12 @@
             ports[p].grants_enabled = 1'b1;
           ports[p].crossbar_next(ready_next, hdr_next, credit_next);
         end else begin
-          if (first_run && ing_ready[p] !== 1'b1)
+          if (first_run && early_start)
+            ports[p].ready_from = now_cycle + 8 - since_rise;
+          else if (first_run && ing_ready[p] !== 1'b1)
             fail($sformatf("port %0d: ing_ready still low eight edges after rst_n rose", p));
+          if (since_rise == 8)
+            ports[p].grants_enabled = 1'b1;
           ports[p].credit_sample(crd_hdr[p], crd_data[p]);
           ports[p].ingress_sample(ing_valid[p], ing_ready[p], ing_sop[p], ing_data[p]);
           ports[p].egress_sample(egr_valid[p], egr_ready[p], egr_sop[p], egr_eop[p], egr_data[p]);
@@ -613,9 +620,9 @@
     cycles(8);
     for (int p = 0; p < PORTS; p++)
       for (int c = 0; c < 3; c++)
-        if (ports[p].fc_hdr[c] != INIT_HDR[c] || ports[p].fc_data[c] != INIT_DATA[c])
+        if (ports[p].fc_hdr[c] != init_hdr[c] || ports[p].fc_data[c] != INIT_DATA[c])
           fail($sformatf("port %0d: %s flow-control credits %0d/%0d at the end, expected %0d/%0d", p,
-                         class_name[c], ports[p].fc_hdr[c], ports[p].fc_data[c], INIT_HDR[c], INIT_DATA[c]));
+                         class_name[c], ports[p].fc_hdr[c], ports[p].fc_data[c], init_hdr[c], INIT_DATA[c]));
     if (scan_shifted)
       for (int b = 0; b < 16; b++)
         if (scan_high[b] && !scan_moved[b])
@@ -2029,17 +2036,17 @@
     pulse_core_reset(10);
     for (int p = 0; p < PORTS; p++) begin
       credits = {};
-      for (int i = 0; i < P_HDR_CREDITS; i++)
-        credits.push_back(P_DATA_CREDITS / P_HDR_CREDITS + (i < P_DATA_CREDITS % P_HDR_CREDITS));
-      for (int i = 0; i < P_HDR_CREDITS; i++) begin
+      for (int i = 0; i < init_hdr[CLS_P]; i++)
+        credits.push_back(P_DATA_CREDITS / init_hdr[CLS_P] + (i < P_DATA_CREDITS % init_hdr[CLS_P]));
+      for (int i = 0; i < init_hdr[CLS_P]; i++) begin
         int j;
         int swap;
-        j = rng.below(P_HDR_CREDITS);
+        j = rng.below(init_hdr[CLS_P]);
         swap = credits[i];
         credits[i] = credits[j];
         credits[j] = swap;
       end
-      for (int i = 0; i < P_HDR_CREDITS; i++) begin
+      for (int i = 0; i < init_hdr[CLS_P]; i++) begin
         len = 4 * credits[i] - int'(rng.below(4));
         if (len % 16 == 0)
           len--;
@@ -2059,7 +2066,7 @@
       if (ports[p].fc_hdr[CLS_P] != 0 || ports[p].fc_data[CLS_P] != 0 || ports[p].fc_hdr[CLS_NP] != 0
           || ports[p].fc_data[CLS_NP] != 0 || ports[p].fc_hdr[CLS_CPL] != 0)
         fail($sformatf("bench error: credits not filled exactly: %s", ports[p].status()));
-      if (ports[p].held(CLS_P) != P_HDR_CREDITS || ports[p].held(CLS_NP) != NP_HDR_CREDITS
+      if (ports[p].held(CLS_P) != init_hdr[CLS_P] || ports[p].held(CLS_NP) != NP_HDR_CREDITS
           || ports[p].held(CLS_CPL) != CPL_HDR_CREDITS)
         fail($sformatf("port %0d: TLPs left without egress credits", p));
     end
@@ -2098,19 +2105,621 @@
     wait_idle(8000, "random traffic");
   endtask
 
+  // IDO bypass of the ECO revision
+  localparam int BUS_A = 8'h1A;
+  localparam int BUS_B = 8'h2B;
+  localparam int BUS_C = 8'h3C;
+  localparam int BUS_D = 8'h4D;
+
+  int ido_hit_key [PORTS];
+
+  // posted TLP of a given bus, payload in words
+  function automatic tlp posted_on_bus(int port, int key, int bus, bit ido, int words = 1);
+    tlp t;
+    t = make_tlp(port, key, CLS_P, words != 0, (words == 0) ? 1 : 16 * words - int'(rng.below(8)), 1'b0);
+    t.header[H_BUS_LO +: 8] = 8'(bus);
+    t.header[H_IDO] = ido;
+    t.ido = ido;
+    return t;
+  endfunction
+
+  function automatic tlp ido_miss(int port, int bus, int words = 1);
+    return posted_on_bus(port, fresh_key(port), bus, 1'b1, words);
+  endfunction
+
+  function automatic tlp ido_hit(int port, int bus, bit ido = 1'b1, int words = 1);
+    return posted_on_bus(port, ido_hit_key[port], bus, ido, words);
+  endfunction
+
+  function automatic tlp with_ido(tlp t);
+    t.header[H_IDO] = 1'b1;
+    t.ido = 1'b1;
+    return t;
+  endfunction
+
+  function automatic void expect_after(tlp later, tlp earlier, string what);
+    if (!later.appeared || !earlier.appeared)
+      fail($sformatf("bench error: %s: %s or %s never left", what, later.describe(), earlier.describe()));
+    if (later.appear_cycle < earlier.appear_cycle)
+      fail($sformatf("port %0d: %s: %s left before %s", later.port, what, later.describe(), earlier.describe()));
+  endfunction
+
+  function automatic void expect_in_order(tlp group [$], string what);
+    for (int i = 1; i < group.size(); i++)
+      expect_after(group[i], group[i - 1], what);
+  endfunction
+
+  function automatic int bypass_count();
+    int total;
+    total = 0;
+    for (int p = 0; p < PORTS; p++)
+      total += ports[p].bypasses;
+    return total;
+  endfunction
+
+  // settings of the ECO cases
+  task automatic ido_start();
+    for (int p = 0; p < PORTS; p++) begin
+      ido_hit_key[p] = request_key(8'hC1, 2, 60 + p);
+      ports[p].gap_percent = 0;
+      ports[p].beat_gap_percent = 0;
+      ports[p].ready_percent = 100;
+      ports[p].header_spacing = 0;
+      ports[p].link_rate = 1'b0;
+    end
+    for (int c = 0; c < 3; c++)
+      set_grants(c, 1);
+  endtask
+
+  // core reset, hit keys cached again
+  task automatic ido_restart();
+    pulse_core_reset(10);
+    for (int p = 0; p < PORTS; p++) begin
+      void'(send(p, make_on_key(p, ido_hit_key[p], 0, 1'b0, 1'b1)));
+      void'(send(p, make_on_key(p, completion_key(8'h77), 0, 1'b0)));
+    end
+    wait_idle(500, "hit keys cached");
+  endtask
+
+  // Read misses on new keys keep the walker busy, so that the posted misses sent next wait some 20
+  // cycles for their fills and a hit behind them finds them parked.
+  task automatic hold_fills(int port);
+    for (int i = 0; i < NP_REPLAY; i++)
+      void'(send(port, make_on_key(port, fresh_key(port), 0, 1'b0, 1'b1)));
+  endtask
+
+  // R25: reads and completions between parked misses and their bypass
+  task automatic ido_read_behind_miss();
+    tlp misses [PORTS][$];
+    tlp read [PORTS];
+    tlp completion [PORTS];
+    tlp hit [PORTS];
+    tlp late [PORTS];
+
+    note("IDO bypass: reads and completions behind parked misses that a hit bypasses");
+    for (int count = 1; count <= 3; count += 2) begin
+      ido_restart();
+      for (int p = 0; p < PORTS; p++) begin
+        hold_fills(p);
+        misses[p] = {};
+        for (int i = 0; i < count; i++)
+          misses[p].push_back(send(p, ido_miss(p, BUS_A)));
+        read[p] = send(p, make_on_key(p, ido_hit_key[p], 0, 1'b0, 1'b1));
+        completion[p] = send(p, make_on_key(p, completion_key(8'h77), 1, 1'b0));
+        hit[p] = send(p, ido_hit(p, BUS_B));
+        late[p] = send(p, make_on_key(p, ido_hit_key[p], 0, 1'b0, 1'b1));
+      end
+      wait_idle(1000, "reads behind parked misses");
+      for (int p = 0; p < PORTS; p++) begin
+        expect_after(misses[p][count - 1], hit[p], "posted hit with IDO set and parked misses of another bus");
+        expect_after(read[p], misses[p][count - 1], "read behind a parked miss that a later hit bypassed");
+        expect_after(completion[p], misses[p][count - 1], "completion behind a parked miss that a later hit bypassed");
+        expect_after(late[p], misses[p][count - 1], "read taken after the bypassing hit");
+      end
+    end
+  endtask
+
+  // R26: IDO hit behind a held hit
+  task automatic ido_hit_behind_hit();
+    tlp miss [PORTS];
+    tlp held [PORTS];
+    tlp relaxed [PORTS];
+
+    note("IDO bypass: a hit with IDO set behind a held hit with IDO clear");
+    ido_restart();
+    for (int p = 0; p < PORTS; p++) begin
+      hold_fills(p);
+      miss[p] = send(p, ido_miss(p, BUS_A));
+      held[p] = send(p, ido_hit(p, BUS_B, 1'b0));
+      relaxed[p] = send(p, ido_hit(p, BUS_C));
+    end
+    wait_idle(1000, "hits behind a parked miss");
+    for (int p = 0; p < PORTS; p++)
+      expect_in_order({miss[p], held[p], relaxed[p]}, "hits with IDO clear and set behind a parked miss");
+  endtask
+
+  // R27: miss of a third bus near a bypass
+  task automatic ido_miss_at_bypass();
+    tlp misses [PORTS][$];
+    tlp hit [PORTS];
+    tlp third [PORTS];
+    tlp after [PORTS];
+
+    note("IDO bypass: a miss of a third bus near a bypass");
+    for (int offset = -4; offset <= 7; offset++) begin
+      ido_restart();
+      for (int p = 0; p < PORTS; p++) begin
+        hold_fills(p);
+        misses[p] = {send(p, ido_miss(p, BUS_A)), send(p, ido_miss(p, BUS_A))};
+        if (offset < 0)
+          third[p] = send(p, ido_miss(p, BUS_C));
+        else
+          hit[p] = send(p, ido_hit(p, BUS_B));
+      end
+      wait_until_sent(500, "parked misses");
+      cycles((offset < 0) ? -offset : offset);
+      for (int p = 0; p < PORTS; p++) begin
+        if (offset < 0)
+          hit[p] = send(p, ido_hit(p, BUS_B));
+        else
+          third[p] = send(p, ido_miss(p, BUS_C));
+        after[p] = send(p, ido_hit(p, BUS_D));
+      end
+      wait_idle(1000, "a miss of a third bus near a bypass");
+      for (int p = 0; p < PORTS; p++) begin
+        foreach (misses[p][i])
+          expect_after(third[p], misses[p][i], "miss of a third bus");
+        expect_after(after[p], third[p], "hit behind a miss of a third bus");
+        if (offset < 0)
+          expect_after(hit[p], third[p], "hit behind parked misses of two buses");
+      end
+    end
+  endtask
+
+  // R27: a miss that parks after its look-up. The read misses before it hold its fill until it has
+  // parked, so that a later hit would pass it if the shared flag stayed set.
+  task automatic ido_lookup_park();
+    tlp misses [PORTS][$];
+    tlp hit [PORTS];
+    tlp third [PORTS];
+    tlp later [PORTS];
+    bit waiting;
+
+    note("IDO bypass: a miss that parks after its look-up");
+    for (int delay = 0; delay <= 8; delay += 4) begin
+      ido_restart();
+      for (int p = 0; p < PORTS; p++) begin
+        hold_fills(p);
+        misses[p] = {send(p, ido_miss(p, BUS_A)), send(p, ido_miss(p, BUS_A))};
+        hit[p] = send(p, ido_hit(p, BUS_B));
+        for (int i = 0; i < NP_REPLAY - 1; i++)
+          void'(send(p, make_on_key(p, fresh_key(p), 0, 1'b0, 1'b1)));
+        third[p] = send(p, ido_miss(p, BUS_C));
+      end
+      do begin
+        @(negedge clk);
+        waiting = 1'b0;
+        for (int p = 0; p < PORTS; p++)
+          if (!misses[p][1].appeared)
+            waiting = 1'b1;
+      end while (waiting);
+      cycles(delay);
+      for (int p = 0; p < PORTS; p++)
+        later[p] = send(p, ido_hit(p, BUS_C));
+      wait_idle(1000, "a miss that parked after its look-up");
+      for (int p = 0; p < PORTS; p++) begin
+        expect_after(misses[p][1], hit[p], "hit with IDO set and parked misses of another bus");
+        expect_after(third[p], misses[p][1], "miss taken while a bypassed hit awaits retirement");
+        expect_after(later[p], third[p], "hit of the bus of a miss that parked after its look-up");
+      end
+    end
+  endtask
+
+  // R27, R28: last parked miss leaves while a right is held
+  task automatic ido_last_miss_leaves();
+    tlp misses [PORTS][$];
+    tlp hit [PORTS];
+    tlp second [PORTS];
+    tlp fresh [PORTS];
+    tlp passing [PORTS];
+
+    note("IDO bypass: the last parked miss leaves while a right is held");
+    // right held while the fill arrives
+    set_grants(CLS_P, 0);
+    ido_restart();
+    for (int p = 0; p < PORTS; p++) begin
+      misses[p] = {send(p, ido_miss(p, BUS_A))};
+      hit[p] = send(p, ido_hit(p, BUS_B));
+    end
+    wait_until_sent(500, "a parked miss and a hit with the right");
+    cycles(60);
+    set_grants(CLS_P, 1);
+    wait_idle(500, "a miss filled while a right is held");
+    for (int p = 0; p < PORTS; p++)
+      expect_after(hit[p], misses[p][0], "hit whose right stopped counting when the last parked miss left");
+
+    // next park loads the bus afresh
+    for (int p = 0; p < PORTS; p++) begin
+      hold_fills(p);
+      fresh[p] = send(p, ido_miss(p, BUS_B));
+      passing[p] = send(p, ido_hit(p, BUS_A));
+    end
+    wait_idle(1000, "a miss that parks into an empty list");
+    for (int p = 0; p < PORTS; p++)
+      expect_after(fresh[p], passing[p], "hit of the former shared bus after the list emptied");
+
+    // second right during retirement
+    for (int delay = 0; delay <= 24; delay++) begin
+      ido_restart();
+      for (int p = 0; p < PORTS; p++) begin
+        hold_fills(p);
+        misses[p] = {send(p, ido_miss(p, BUS_A)), send(p, ido_miss(p, BUS_A))};
+        hit[p] = send(p, ido_hit(p, BUS_B));
+      end
+      wait_until_sent(500, "parked misses and a bypassing hit");
+      cycles(delay);
+      for (int p = 0; p < PORTS; p++)
+        second[p] = send(p, ido_hit(p, BUS_B));
+      wait_idle(1000, "a second hit while a bypassed hit awaits retirement");
+      for (int p = 0; p < PORTS; p++) begin
+        expect_after(misses[p][1], hit[p], "hit with IDO set and parked misses of another bus");
+        expect_after(second[p], misses[p][1], "second hit while a bypassed hit awaits retirement");
+      end
+    end
+  endtask
+
+  // R27: seventh miss waits untranslated
+  task automatic ido_untranslated_miss();
+    tlp misses [PORTS][$];
+    tlp seventh [PORTS];
+    tlp behind [PORTS];
+    tlp later [PORTS];
+    bit waiting;
+
+    note("IDO bypass: a seventh miss waiting untranslated");
+    ido_restart();
+    for (int p = 0; p < PORTS; p++) begin
+      hold_fills(p);
+      misses[p] = {};
+      for (int i = 0; i < P_REPLAY; i++)
+        misses[p].push_back(send(p, ido_miss(p, BUS_A)));
+      seventh[p] = send(p, ido_miss(p, BUS_A));
+      behind[p] = send(p, ido_hit(p, BUS_B));
+    end
+
+    // next hit after the seventh parks
+    do begin
+      @(negedge clk);
+      waiting = 1'b0;
+      for (int p = 0; p < PORTS; p++)
+        if (!misses[p][0].appeared)
+          waiting = 1'b1;
+    end while (waiting);
+    cycles(8);
+    for (int p = 0; p < PORTS; p++)
+      later[p] = send(p, ido_hit(p, BUS_B));
+    wait_idle(1000, "a miss that waited untranslated");
+    for (int p = 0; p < PORTS; p++) begin
+      expect_after(behind[p], seventh[p], "hit behind a miss that waits untranslated");
+      expect_after(later[p], seventh[p], "hit after a miss that parked after its look-up");
+    end
+  endtask
+
+  // R27: new keys until the entries run out
+  task automatic ido_storm();
+    int counted;
+    int key;
+
+    note("IDO bypass: misses on new keys until the cache and replay entries run out");
+    ido_restart();
+    counted = bypass_count();
+    for (int p = 0; p < PORTS; p++)
+      for (int i = 0; i < 100; i++) begin
+        key = fresh_key(p);
+        if (i % 7 == 6)
+          void'(send(p, ido_hit(p, BUS_B, 1'b1, 0)));
+        else if (i % 2 == 1)
+          void'(send(p, make_on_key(p, key, 0, 1'b0, 1'b1)));
+        else
+          void'(send(p, posted_on_bus(p, key, (i % 10 < 5) ? BUS_A : BUS_C, 1'b1, 0)));
+      end
+    wait_idle(3000, "a storm of misses");
+    note($sformatf("%0d bypasses in the storm", bypass_count() - counted));
+  endtask
+
+  // R30: IDO that never bypasses
+  task automatic ido_no_bypass();
+    tlp miss [PORTS];
+    tlp read [PORTS];
+    tlp completion [PORTS];
+    tlp same [PORTS];
+    tlp other [PORTS];
+    tlp third [PORTS];
+
+    note("IDO bypass: IDO where no bypass is allowed");
+    ido_restart();
+    for (int p = 0; p < PORTS; p++) begin
+      hold_fills(p);
+      miss[p] = send(p, ido_miss(p, BUS_A));
+      read[p] = send(p, with_ido(make_on_key(p, ido_hit_key[p], 0, 1'b0, 1'b1)));
+      completion[p] = send(p, with_ido(make_on_key(p, completion_key(8'h77), 1, 1'b0)));
+      same[p] = send(p, ido_hit(p, BUS_A));
+    end
+    wait_idle(1000, "IDO behind a parked miss");
+    for (int p = 0; p < PORTS; p++) begin
+      expect_after(read[p], miss[p], "read with IDO set");
+      expect_after(completion[p], miss[p], "completion with IDO set");
+      expect_after(same[p], miss[p], "hit of the parked miss's bus");
+    end
+
+    ido_restart();
+    for (int p = 0; p < PORTS; p++) begin
+      hold_fills(p);
+      miss[p] = send(p, ido_miss(p, BUS_A));
+      other[p] = send(p, ido_miss(p, BUS_C));
+      third[p] = send(p, ido_hit(p, BUS_B));
+    end
+    wait_idle(1000, "a hit behind parked misses of two buses");
+    for (int p = 0; p < PORTS; p++)
+      expect_in_order({miss[p], other[p], third[p]}, "hit behind parked misses of two buses");
+  endtask
+
+  // R33: bypassed hits of one to four words
+  task automatic ido_words();
+    tlp miss [PORTS];
+    tlp hit [PORTS];
+    tlp next [PORTS];
+
+    note("IDO bypass: bypassed hits of one to four words");
+    for (int words = 1; words <= 4; words++) begin
+      ido_restart();
+      for (int p = 0; p < PORTS; p++) begin
+        hold_fills(p);
+        miss[p] = send(p, ido_miss(p, BUS_A, 5 - words));
+      end
+      wait_until_sent(500, "a parked miss");
+      for (int p = 0; p < PORTS; p++) begin
+        ports[p].beat_gap_percent = 50;
+        hit[p] = send(p, ido_hit(p, BUS_B, 1'b1, words));
+        next[p] = send(p, ido_hit(p, BUS_B, 1'b0, words));
+      end
+      wait_until_sent(500, "hits with gaps between their beats");
+      for (int p = 0; p < PORTS; p++)
+        ports[p].beat_gap_percent = 0;
+      wait_idle(1000, "bypassed hits of several words");
+      for (int p = 0; p < PORTS; p++) begin
+        expect_after(miss[p], hit[p], "hit with IDO set and a parked miss of another bus");
+        expect_after(next[p], miss[p], "hit with IDO clear after a bypass");
+      end
+    end
+  endtask
+
+  task automatic ido_ordering();
+    ido_start();
+    ido_read_behind_miss();
+    ido_hit_behind_hit();
+    ido_miss_at_bypass();
+    ido_lookup_park();
+    ido_last_miss_leaves();
+    ido_untranslated_miss();
+    ido_storm();
+    ido_no_bypass();
+    ido_words();
+    note($sformatf("%0d bypasses in the ordering run", bypass_count()));
+  endtask
+
+  // R29: fill swept across a bypass
+  task automatic ido_fill_race();
+    tlp    miss [PORTS];
+    tlp    hit [PORTS];
+    tlp    held [PORTS];
+    tlp    read [PORTS];
+    string outcome [PORTS];
+    int    first;
+
+    note("IDO bypass: a fill swept across a bypass");
+    ido_start();
+    for (int p = 0; p < PORTS; p++)
+      outcome[p] = "";
+    for (int delay = 0; delay < 14; delay++) begin
+      ido_restart();
+      for (int p = 0; p < PORTS; p++)
+        miss[p] = send(p, ido_miss(p, BUS_A));
+      wait_until_sent(100, "a posted miss");
+      cycles(delay);
+      for (int p = 0; p < PORTS; p++) begin
+        hit[p] = send(p, ido_hit(p, BUS_B));
+        held[p] = send(p, ido_hit(p, BUS_B, 1'b0));
+        read[p] = send(p, make_on_key(p, ido_hit_key[p], 0, 1'b0, 1'b1));
+      end
+      wait_idle(500, "a fill near a bypass");
+      for (int p = 0; p < PORTS; p++) begin
+        outcome[p] = {outcome[p], (hit[p].appear_cycle < miss[p].appear_cycle) ? "B" : "O"};
+        expect_after(held[p], miss[p], "hit with IDO clear taken after the bypassing hit");
+        expect_after(read[p], miss[p], "read taken after the bypassing hit");
+      end
+    end
+
+    // The sweep must span both outcomes, so that the fill meets the bypass decision in some step.
+    for (int p = 0; p < PORTS; p++) begin
+      note($sformatf("port %0d: bypass (B) or order (O) by delay of the hit: %s", p, outcome[p]));
+      first = -1;
+      for (int i = 0; i < outcome[p].len(); i++)
+        if (first < 0 && outcome[p][i] == "O")
+          first = i;
+      if (first < 2 || first > outcome[p].len() - 2)
+        fail($sformatf("bench error: port %0d: the sweep %s does not span the fill", p, outcome[p]));
+      for (int i = first; i < outcome[p].len(); i++)
+        if (outcome[p][i] != "O")
+          fail($sformatf("port %0d: a hit bypassed the miss at a later delay than one at which it left in order (%s)",
+                         p, outcome[p]));
+    end
+  endtask
+
+  // R31: rst_n during a bypass
+  task automatic ido_core_reset();
+    tlp misses [PORTS][$];
+    tlp hit [PORTS];
+    tlp miss [PORTS];
+    tlp passing [PORTS];
+    int bypassed;
+
+    note("IDO bypass: rst_n during a bypass");
+    ido_start();
+    for (int delay = 0; delay < 12; delay += 2) begin
+      ido_restart();
+      for (int p = 0; p < PORTS; p++) begin
+        hold_fills(p);
+        misses[p] = {send(p, ido_miss(p, BUS_A, 2)), send(p, ido_miss(p, BUS_A, 2))};
+        hit[p] = send(p, ido_hit(p, BUS_B, 1'b1, 2));
+      end
+      wait_until_sent(500, "parked misses and a bypassing hit");
+      bypassed = bypass_count();
+      cycles(delay);
+      note($sformatf("rst_n %0d cycles after the hit was taken, %0d of %0d hits left", delay, bypass_count() - bypassed,
+                     PORTS));
+      core_reset_assert();
+      cycles(4);
+      for (int p = 0; p < PORTS; p++)
+        void'(send(p, posted_on_bus(p, ido_hit_key[p], BUS_B, 1'b1, 2)));
+      early_start = 1'b1;
+      core_reset_release();
+      wait_core_running();
+      early_start = 1'b0;
+      wait_idle(500, "a posted TLP offered as the reset ends");
+      for (int p = 0; p < PORTS; p++) begin
+        hold_fills(p);
+        miss[p] = send(p, ido_miss(p, BUS_A));
+        passing[p] = send(p, ido_hit(p, BUS_B));
+      end
+      wait_idle(1000, "a bypass after the core reset");
+      for (int p = 0; p < PORTS; p++)
+        expect_after(miss[p], passing[p], "hit with IDO set and a parked miss of another bus after a core reset");
+    end
+  endtask
+
+  // R31: apb_presetn across a bypass
+  task automatic ido_apb_reset();
+    tlp misses [PORTS][$];
+    tlp hit [PORTS];
+    int counted [PORTS];
+
+    note("IDO bypass: apb_presetn during a bypass");
+    ido_start();
+    ido_restart();
+    for (int p = 0; p < PORTS; p++) begin
+      counted[p] = ports[p].bypasses;
+      hold_fills(p);
+      misses[p] = {send(p, ido_miss(p, BUS_A, 2)), send(p, ido_miss(p, BUS_A, 2))};
+      hit[p] = send(p, ido_hit(p, BUS_B, 1'b1, 2));
+    end
+    @(negedge apb_pclk);
+    apb_presetn = 1'b0;
+    for (int p = 0; p < PORTS; p++)
+      if (hit[p].appeared)
+        fail($sformatf("bench error: port %0d: the hit left before apb_presetn fell", p));
+    repeat (3) @(negedge apb_pclk);
+    apb_presetn = 1'b1;
+    for (int p = 0; p < PORTS; p++)
+      if (ports[p].bypasses == counted[p])
+        fail($sformatf("bench error: port %0d: no bypass while apb_presetn was low", p));
+    apb_expect(A_CTRL, 32'd1);
+    wait_idle(1000, "bypasses during an APB reset");
+    for (int p = 0; p < PORTS; p++)
+      expect_after(misses[p][1], hit[p], "hit with IDO set during an APB reset");
+  endtask
+
+  // Groups of read misses, posted misses and an IDO hit at the link rate. The completions that end
+  // each group let its misses leave before the next group's hit arrives.
+  task automatic ido_workload();
+    int counted [PORTS];
+    int total;
+
+    note("IDO bypass: parked misses and hits with IDO set at the link rate");
+    ido_start();
+    for (int p = 0; p < PORTS; p++)
+      ports[p].link_rate = 1'b1;
+    ido_restart();
+    total = bypass_count();
+    for (int p = 0; p < PORTS; p++)
+      counted[p] = ports[p].bypasses;
+    for (int p = 0; p < PORTS; p++)
+      for (int group = 0; group < 40; group++) begin
+        for (int i = 0; i < 2; i++)
+          void'(send(p, make_on_key(p, fresh_key(p), 0, 1'b0, 1'b1)));
+        for (int i = 0; i <= group % 2; i++)
+          void'(send(p, ido_miss(p, BUS_A)));
+        void'(send(p, ido_hit(p, BUS_B, 1'b1, 1 + group % 3)));
+        void'(send(p, make_on_key(p, ido_hit_key[p], 1, 1'b0, 1'b1)));
+        if (group % 3 == 0)
+          void'(send(p, ido_hit(p, BUS_A)));
+        for (int i = 0; i < 12; i++)
+          void'(send(p, drawn_on_key(p, completion_key(8'h77), 1, 50, 0)));
+      end
+    wait_idle(6000, "parked misses and hits with IDO set");
+    for (int p = 0; p < PORTS; p++) begin
+      note($sformatf("port %0d: %0d bypasses in the run", p, ports[p].bypasses));
+      if (ports[p].bypasses == counted[p])
+        fail($sformatf("port %0d: no hit with IDO set bypassed a parked miss", p));
+    end
+    $display("FIGURE ido_bypasses %0d", bypass_count() - total);
+  endtask
+
+  // R47: a parked miss is held without egress credits behind one bypass while the transaction layer
+  // refills the posted credits that the bypass returned. At 27 credits the slot and word rings stop short
+  // of the miss's own slot and words.
+  task automatic ido_wrap();
+    tlp miss [PORTS];
+    tlp hit [PORTS];
+    tlp later [PORTS][$];
+
+    note("IDO bypass: posted credits refilled behind one bypass while the parked miss is held");
+    ido_start();
+    set_grants(CLS_P, 3);
+    ido_restart();
+    for (int p = 0; p < PORTS; p++) begin
+      ports[p].budget_hdr[CLS_P] = 1;
+      ports[p].budget_data[CLS_P] = 16;
+      hold_fills(p);
+      miss[p] = send(p, ido_miss(p, BUS_A, 4));
+      hit[p] = send(p, ido_hit(p, BUS_B, 1'b1, 4));
+      later[p] = {};
+      for (int i = 0; i < 30; i++)
+        later[p].push_back(send(p, ido_hit(p, BUS_A, 1'b0)));
+    end
+    cycles(400);
+
+    for (int p = 0; p < PORTS; p++) begin
+      note(ports[p].status());
+      if (!hit[p].appeared || miss[p].appeared)
+        fail($sformatf("bench error: port %0d: the hit did not bypass the held miss", p));
+      if (ports[p].fc_hdr[CLS_P] != 0 || ports[p].held(CLS_P) != init_hdr[CLS_P])
+        fail($sformatf("bench error: port %0d: %0d posted TLPs held and %0d posted header credits left, expected %0d and 0",
+                       p, ports[p].held(CLS_P), ports[p].fc_hdr[CLS_P], init_hdr[CLS_P]));
+    end
+
+    set_grants(CLS_P, 1);
+    wait_idle(3000, "posted TLPs taken behind a bypass and a held miss");
+    for (int p = 0; p < PORTS; p++) begin
+      expect_after(miss[p], hit[p], "hit with IDO set and a held miss of another bus");
+      expect_after(later[p][0], miss[p], "hit with IDO clear behind a held miss");
+    end
+  endtask
+
   task automatic run_test(string name);
     case (name)
-      "workload":   test_workload();
+      "workload":   begin test_workload(); ido_workload(); end
       "latency":    test_latency();
-      "ordering":   test_ordering();
-      "credits":    test_credits();
-      "fill_race":  test_fill_race();
+      "ordering":   begin test_ordering(); ido_ordering(); end
+      "credits":    begin test_credits(); ido_wrap(); end
+      "fill_race":  begin test_fill_race(); ido_fill_race(); end
       "walks":      test_walks();
       "rewrite":    test_rewrite();
-      "core_reset": test_core_reset();
-      "apb_reset":  test_apb_reset();
+      "core_reset": begin test_core_reset(); ido_core_reset(); end
+      "apb_reset":  begin test_apb_reset(); ido_apb_reset(); end
       "headers":    test_headers();
       "random":     test_random();
+      "ido_wrap":   begin startup(); setup_translation(); ido_wrap(); end
       default:      fail($sformatf("unknown test %s", name));
     endcase
     finish_run();
@@ -2120,6 +2729,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("max_cycles=%d", cycle_limit));
+    void'($value$plusargs("posted_hdr_credits=%d", init_hdr[CLS_P]));
     rng = new(64'(seed));
     cfg = new();
     pairs = new();
--- a/designs/ntb_cluster.json
+++ b/designs/ntb_cluster.json
@@ -60,18 +60,18 @@
     "data": [],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=latency",
-      "+test=ordering",
-      "+test=credits",
-      "+test=fill_race",
-      "+test=walks",
-      "+test=rewrite",
-      "+test=core_reset",
-      "+test=apb_reset",
-      "+test=headers",
-      "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=workload +ido_bypass",
+      "+test=latency +ido_bypass",
+      "+test=ordering +ido_bypass",
+      "+test=credits +ido_bypass",
+      "+test=fill_race +ido_bypass",
+      "+test=walks +ido_bypass",
+      "+test=rewrite +ido_bypass",
+      "+test=core_reset +ido_bypass",
+      "+test=apb_reset +ido_bypass",
+      "+test=headers +ido_bypass",
+      "+test=random +seed=1 +ido_bypass",
+      "+test=random +seed=2 +ido_bypass"
     ],
     "timescale": "1ns/1ps"
   },
--- a/designs/ntb_port.json
+++ b/designs/ntb_port.json
@@ -48,18 +48,18 @@
     "data": [],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=latency",
-      "+test=ordering",
-      "+test=credits",
-      "+test=fill_race",
-      "+test=walks",
-      "+test=rewrite",
-      "+test=core_reset",
-      "+test=apb_reset",
-      "+test=headers",
-      "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=workload +ido_bypass",
+      "+test=latency +ido_bypass",
+      "+test=ordering +ido_bypass",
+      "+test=credits +ido_bypass",
+      "+test=fill_race +ido_bypass",
+      "+test=walks +ido_bypass",
+      "+test=rewrite +ido_bypass",
+      "+test=core_reset +ido_bypass",
+      "+test=apb_reset +ido_bypass",
+      "+test=headers +ido_bypass",
+      "+test=random +seed=1 +ido_bypass",
+      "+test=random +seed=2 +ido_bypass"
     ],
     "timescale": "1ns/1ps",
     "instance": "dut.u_port0"
