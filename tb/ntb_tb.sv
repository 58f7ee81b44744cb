`timescale 1ns/1ps

module ntb_tb;

  import ntb_pkg::*;
  import ntb_ref_model::*;

  // register map
  localparam logic [11:0] A_ID        = 12'h000;
  localparam logic [11:0] A_CTRL      = 12'h004;
  localparam logic [11:0] A_STATUS    = 12'h008;
  localparam logic [11:0] A_WALKS     = 12'h00C;
  localparam logic [11:0] A_DESC_DATA = 12'h010;
  localparam logic [11:0] A_DESC_CMD  = 12'h020;
  localparam logic [11:0] A_MAP       = 12'h800;
  localparam logic [31:0] ID_VALUE    = 32'h4E54_4201;

  // clocks and resets
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  real  period_ns = 0.8888;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.301;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // port signals
  logic         ing_valid [PORTS];
  logic         ing_ready [PORTS];
  logic         ing_sop [PORTS];
  logic [255:0] ing_data [PORTS];
  logic         ing_fc_valid [PORTS];
  logic [1:0]   ing_fc_cls [PORTS];
  logic [4:0]   ing_fc_data [PORTS];
  logic         egr_valid [PORTS];
  logic         egr_ready [PORTS];
  logic         egr_sop [PORTS];
  logic         egr_eop [PORTS];
  logic [255:0] egr_data [PORTS];
  logic [2:0]   crd_hdr [PORTS];
  logic [23:0]  crd_data [PORTS];

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      ing_valid[p] = 1'b0;
      ing_sop[p] = 1'b0;
      ing_data[p] = '0;
      egr_ready[p] = 1'b0;
      crd_hdr[p] = '0;
      crd_data[p] = '0;
    end
  end

  ntb_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .ing0_valid    (ing_valid[0]),
    .ing0_ready    (ing_ready[0]),
    .ing0_sop      (ing_sop[0]),
    .ing0_data     (ing_data[0]),
    .ing0_fc_valid (ing_fc_valid[0]),
    .ing0_fc_cls   (ing_fc_cls[0]),
    .ing0_fc_data  (ing_fc_data[0]),
    .egr0_valid    (egr_valid[0]),
    .egr0_ready    (egr_ready[0]),
    .egr0_sop      (egr_sop[0]),
    .egr0_eop      (egr_eop[0]),
    .egr0_data     (egr_data[0]),
    .crd0_hdr      (crd_hdr[0]),
    .crd0_data     (crd_data[0]),
    .ing1_valid    (ing_valid[1]),
    .ing1_ready    (ing_ready[1]),
    .ing1_sop      (ing_sop[1]),
    .ing1_data     (ing_data[1]),
    .ing1_fc_valid (ing_fc_valid[1]),
    .ing1_fc_cls   (ing_fc_cls[1]),
    .ing1_fc_data  (ing_fc_data[1]),
    .egr1_valid    (egr_valid[1]),
    .egr1_ready    (egr_ready[1]),
    .egr1_sop      (egr_sop[1]),
    .egr1_eop      (egr_eop[1]),
    .egr1_data     (egr_data[1]),
    .crd1_hdr      (crd_hdr[1]),
    .crd1_data     (crd_data[1]),
    .ing2_valid    (ing_valid[2]),
    .ing2_ready    (ing_ready[2]),
    .ing2_sop      (ing_sop[2]),
    .ing2_data     (ing_data[2]),
    .ing2_fc_valid (ing_fc_valid[2]),
    .ing2_fc_cls   (ing_fc_cls[2]),
    .ing2_fc_data  (ing_fc_data[2]),
    .egr2_valid    (egr_valid[2]),
    .egr2_ready    (egr_ready[2]),
    .egr2_sop      (egr_sop[2]),
    .egr2_eop      (egr_eop[2]),
    .egr2_data     (egr_data[2]),
    .crd2_hdr      (crd_hdr[2]),
    .crd2_data     (crd_data[2]),
    .ing3_valid    (ing_valid[3]),
    .ing3_ready    (ing_ready[3]),
    .ing3_sop      (ing_sop[3]),
    .ing3_data     (ing_data[3]),
    .ing3_fc_valid (ing_fc_valid[3]),
    .ing3_fc_cls   (ing_fc_cls[3]),
    .ing3_fc_data  (ing_fc_data[3]),
    .egr3_valid    (egr_valid[3]),
    .egr3_ready    (egr_ready[3]),
    .egr3_sop      (egr_sop[3]),
    .egr3_eop      (egr_eop[3]),
    .egr3_data     (egr_data[3]),
    .crd3_hdr      (crd_hdr[3]),
    .crd3_data     (crd_data[3]),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string        test_name = "workload";
  int unsigned  seed = 1;
  longint       cycle_limit = 40000;
  int           stall_limit = 600;

  config_model  cfg;
  pair_counts   pairs;
  port_model    ports [PORTS];
  prng          rng;
  int unsigned  next_serial = 1;
  bit           models_ready = 1'b0;

  // scan_out is low in the RTL, and follows the data that the chains shift once they are stitched
  bit           scan_hold = 1'b0;
  bit           scan_shifted = 1'b0;
  bit           scan_sampled = 1'b0;
  logic [15:0]  scan_high = '0;
  logic [15:0]  scan_moved = '0;
  logic [15:0]  scan_last = '0;

  always @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (scan_sampled && scan_out[b] !== scan_last[b])
        scan_moved[b] = 1'b1;
      if (scan_out[b] === 1'b1)
        scan_high[b] = 1'b1;
    end
    scan_last = scan_out;
    scan_sampled = 1'b1;
  end

  // core reset phases, counted in clk edges since rst_n last changed
  int           since_fall = 0;
  int           since_rise = 0;
  bit           core_running = 1'b0;
  longint       core_fall_ps = 0;

  function automatic longint ps_now();
    return longint'($realtime * 1000.0);
  endfunction

  // per-cycle model of the transaction layers and the crossbar
  always @(posedge clk) begin
    bit          valid_next;
    bit          sop_next;
    beat_t       data_next;
    bit          ready_next;
    logic [2:0]  hdr_next;
    logic [23:0] credit_next;
    bit          first_run;

    now_cycle = now_cycle + 1;
    now_ps = ps_now();
    if (now_cycle > cycle_limit)
      fail($sformatf("cycle limit of %0d reached in test %s", cycle_limit, test_name));

    if (!rst_n) begin
      since_fall++;
      since_rise = 0;
    end else begin
      since_rise++;
      since_fall = 0;
    end

    if (models_ready) begin
      if (!rst_n && since_fall == 1) begin
        core_running = 1'b0;
        core_fall_ps = now_ps;
        for (int p = 0; p < PORTS; p++)
          ports[p].reset_state();
      end
      first_run = rst_n && !core_running && since_rise > 8;
      if (first_run)
        core_running = 1'b1;

      for (int p = 0; p < PORTS; p++) begin
        valid_next = 1'b0;
        sop_next = 1'b0;
        data_next = '0;
        ready_next = 1'b0;
        hdr_next = '0;
        credit_next = '0;

        // ing_ready is low from the third edge after rst_n falls until at least the third after it rises
        if (!rst_n) begin
          if (since_fall >= 4 && !scan_hold)
            ports[p].reset_sample(ing_ready[p], egr_valid[p], egr_sop[p], egr_eop[p], egr_data[p],
                                  ing_fc_valid[p], ing_fc_cls[p], ing_fc_data[p], 1'b1);
        end else if (!core_running) begin
          ports[p].reset_sample(ing_ready[p], egr_valid[p], egr_sop[p], egr_eop[p], egr_data[p],
                                ing_fc_valid[p], ing_fc_cls[p], ing_fc_data[p], since_rise <= 3);
          if (since_rise == 8)
            ports[p].grants_enabled = 1'b1;
          ports[p].crossbar_next(ready_next, hdr_next, credit_next);
        end else begin
          if (first_run && ing_ready[p] !== 1'b1)
            fail($sformatf("port %0d: ing_ready still low eight edges after rst_n rose", p));
          ports[p].credit_sample(crd_hdr[p], crd_data[p]);
          ports[p].ingress_sample(ing_valid[p], ing_ready[p], ing_sop[p], ing_data[p]);
          ports[p].egress_sample(egr_valid[p], egr_ready[p], egr_sop[p], egr_eop[p], egr_data[p]);
          ports[p].fc_sample(ing_fc_valid[p], ing_fc_cls[p], ing_fc_data[p]);
          ports[p].stall_check(egr_valid[p], stall_limit);
          ports[p].ingress_next(valid_next, sop_next, data_next);
          ports[p].crossbar_next(ready_next, hdr_next, credit_next);
        end

        ing_valid[p] <= valid_next;
        ing_sop[p] <= sop_next;
        ing_data[p] <= data_next;
        egr_ready[p] <= ready_next;
        crd_hdr[p] <= hdr_next;
        crd_data[p] <= credit_next;
      end
    end
  end

  // APB master
  int           apb_since_fall = 0;
  bit           apb_started = 1'b0;
  longint       apb_start_ps = 0;
  longint       apb_done_ps = 0;
  longint       apb_start_cycle = 0;
  longint       apb_done_cycle = 0;

  always @(posedge apb_pclk) begin
    bit access;
    bit complete;
    if (apb_presetn)
      apb_started = 1'b1;
    if (!apb_presetn)
      apb_since_fall++;
    else
      apb_since_fall = 0;
    if (models_ready && apb_started && apb_since_fall != 1) begin
      if ($test$plusargs("apb_trace"))
        $display("apb %0t psel %b en %b wr %b addr %h ready %b err %b rdata %h", $time, apb_psel, apb_penable,
                 apb_pwrite, apb_paddr, apb_pready, apb_pslverr, apb_prdata);
      if ($isunknown({apb_pready, apb_pslverr, apb_prdata}))
        fail("APB outputs unknown");
      access = apb_psel && apb_penable;
      complete = access && apb_pready;
      if (!access && apb_pready)
        fail("apb_pready high outside the access phase");
      if (!complete && apb_pslverr)
        fail("apb_pslverr high outside the cycle that completes an access");
      if (!(complete && !apb_pwrite) && apb_prdata != 32'd0)
        fail($sformatf("apb_prdata 0x%08h outside the cycle that completes a read", apb_prdata));
    end
  end

  // The master drives on the falling edge of apb_pclk and samples on the rising edge.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit completed);
    int waited;
    completed = 1'b0;
    error = 1'b0;
    rdata = '0;
    @(negedge apb_pclk);
    if (!apb_presetn)
      return;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_start_ps = ps_now();
    apb_start_cycle = now_cycle;
    @(negedge apb_pclk);
    if (!apb_presetn)
      return;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn)
        return;
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        error = apb_pslverr;
        rdata = apb_prdata;
        apb_done_ps = ps_now();
        apb_done_cycle = now_cycle;
        break;
      end
      waited++;
      if (waited > 400)
        fail($sformatf("APB access to 0x%03h never completed", addr));
    end
    @(negedge apb_pclk);
    if (apb_presetn) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] wdata, bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    apb_access(1'b1, addr, wdata, rdata, error, completed);
    if (!completed)
      fail($sformatf("APB write to 0x%03h ended by reset", addr));
    if (error !== expect_error)
      fail($sformatf("APB write to 0x%03h completed with apb_pslverr %0d", addr, error));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] rdata, input bit expect_error = 1'b0);
    bit error;
    bit completed;
    apb_access(1'b0, addr, '0, rdata, error, completed);
    if (!completed)
      fail($sformatf("APB read of 0x%03h ended by reset", addr));
    if (error !== expect_error)
      fail($sformatf("APB read of 0x%03h completed with apb_pslverr %0d", addr, error));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr, rdata, expected, mask));
  endtask

  // translation set-up through the registers
  task automatic write_desc(int func, int window, logic [127:0] value);
    for (int i = 0; i < 4; i++)
      apb_write(A_DESC_DATA + 12'(4 * i), value[32*i +: 32]);
    cfg.desc_entry(func, window).start_write(value, ps_now());
    apb_write(A_DESC_CMD, {1'b1, 20'd0, 3'(window), 8'(func)});
    cfg.desc_entry(func, window).end_write(apb_done_ps);
  endtask

  task automatic write_map(int index, logic [31:0] value);
    cfg.map_entry(index).start_write({96'd0, value}, ps_now());
    apb_write(A_MAP + 12'(4 * index), value);
    cfg.map_entry(index).end_write(apb_done_ps);
  endtask

  task automatic write_ctrl(bit ro_enable);
    cfg.ro_enable.start_write({127'd0, ro_enable}, ps_now());
    apb_write(A_CTRL, {31'd0, ro_enable});
    cfg.ro_enable.end_write(apb_done_ps);
  endtask

  task automatic read_desc(int func, int window, output logic [127:0] value);
    logic [31:0] word;
    apb_write(A_DESC_CMD, {1'b0, 20'd0, 3'(window), 8'(func)});
    for (int i = 0; i < 4; i++) begin
      apb_read(A_DESC_DATA + 12'(4 * i), word);
      value[32*i +: 32] = word;
    end
  endtask

  task automatic check_desc(int func, int window);
    logic [127:0] value;
    read_desc(func, window, value);
    if (value !== cfg.desc_entry(func, window).latest())
      fail($sformatf("descriptor (0x%02h, %0d) reads 0x%032h, expected 0x%032h", func, window, value,
                     cfg.desc_entry(func, window).latest()));
  endtask

  function automatic logic [127:0] random_desc();
    logic [127:0] value;
    value[63:0] = rng.next();
    value[127:64] = rng.next();
    return value;
  endfunction

  // keys: kind in bit 22, function in 21:14, window in 13:11, page in 10:0
  localparam int DESC_FUNC [4]   = '{8'h05, 8'h05, 8'h3A, 8'hC1};
  localparam int DESC_WINDOW [4] = '{0, 3, 7, 2};
  localparam int CPL_FUNC [3]    = '{8'h05, 8'h3A, 8'h77};

  function automatic int request_key(int func, int window, int page);
    return (func << 14) | (window << 11) | page;
  endfunction

  function automatic int completion_key(int func);
    return (1 << 22) | (func << 14);
  endfunction

  function automatic bit key_is_completion(int key);
    return key[22];
  endfunction

  task automatic setup_translation(int descriptors = 4);
    for (int d = 0; d < descriptors; d++)
      write_desc(DESC_FUNC[d], DESC_WINDOW[d], random_desc());
    write_map(8'h05, rng.next());
    write_map(8'h3A, rng.next());
    write_map(8'hC1, rng.next());
    for (int i = 0; i < 3; i++)
      write_map(256 + CPL_FUNC[i], rng.next());
  endtask

  // one TLP on a key
  function automatic tlp make_tlp(int port, int key, logic [1:0] cls, bit has_data, int len_dw, bit ro);
    tlp    t;
    beat_t h;
    t = new();
    t.serial = next_serial;
    next_serial++;
    t.port = port;
    t.cls = cls;
    t.has_data = has_data;
    t.ro = ro;
    t.ido = rng.chance(50);
    t.len_dw = len_dw;
    h = rng.beat();
    h[1:0] = cls;
    h[2] = has_data;
    h[3] = ro;
    h[4] = t.ido;
    h[14:8] = 7'(len_dw);
    h[23:16] = 8'(key >> 14);
    if (cls != CLS_CPL) begin
      h[H_WIN_LO +: 3] = 3'(key >> 11);
      h[H_PAGE_LO +: 11] = 11'(key);
    end
    h[128 +: 32] = t.serial;
    t.header = h;
    for (int i = 0; i < t.beats(); i++)
      t.data.push_back(rng.beat());
    return t;
  endfunction

  // a TLP of a class that fits the key, with a payload of the given beats (0 for none)
  function automatic tlp make_on_key(int port, int key, int beats, bit ro, bit non_posted = 1'b0);
    logic [1:0] cls;
    int         len;
    cls = key_is_completion(key) ? CLS_CPL : (non_posted ? CLS_NP : CLS_P);
    if (beats == 0)
      len = rng.range(1, 64);
    else if (cls == CLS_NP)
      len = 1;
    else
      len = rng.range(8 * (beats - 1) + 1, 8 * beats);
    return make_tlp(port, key, cls, beats != 0, len, ro);
  endfunction

  // the same with ro and the non-posted class drawn, one after the other
  function automatic tlp drawn_on_key(int port, int key, int beats, int ro_percent, int np_percent);
    bit ro;
    bit non_posted;
    ro = rng.chance(ro_percent);
    non_posted = rng.chance(np_percent);
    return make_on_key(port, key, beats, ro, non_posted);
  endfunction

  function automatic tlp send(int port, tlp t);
    ports[port].pending.push_back(t);
    return t;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit all_idle();
    for (int p = 0; p < PORTS; p++)
      if (!ports[p].idle())
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!all_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        for (int p = 0; p < PORTS; p++)
          $display("  %s", ports[p].status());
        fail($sformatf("%s did not drain within %0d cycles", what, limit));
      end
    end
    if (ports[0].trace)
      note($sformatf("%s drained after %0d cycles", what, waited));
  endtask

  // reset control
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    cfg.ro_enable.push(128'd1, core_fall_ps, ps_now());
  endtask

  task automatic wait_core_running();
    while (!core_running)
      @(negedge clk);
  endtask

  task automatic pulse_core_reset(int length);
    core_reset_assert();
    cycles(length);
    core_reset_release();
    wait_core_running();
  endtask

  // both resets fall just after time zero, so that their synchronizers see an edge
  initial begin
    #0.001;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
  end

  // Toggling data is shifted into every chain while both resets hold. The outputs are judged
  // again once the flops have been reset. In a stitched netlist the shift also toggles the
  // partitions' reset flops, so the design's assertions are off until the reset has acted again.
  task automatic scan_shift(int length);
    scan_hold = 1'b1;
    @(negedge clk);
    $assertoff;
    scan_en = 1'b1;
    repeat (length) begin
      scan_in = ~scan_in;
      @(negedge clk);
    end
    scan_en = 1'b0;
    scan_in = '0;
    cycles(8);
    $asserton;
    scan_hold = 1'b0;
    scan_shifted = 1'b1;
  endtask

  task automatic startup();
    cycles(16);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    core_reset_release();
    wait_core_running();
    repeat (3) @(posedge apb_pclk);
    apb_expect(A_ID, ID_VALUE);
    apb_expect(A_CTRL, 32'd1);
    apb_expect(A_WALKS, 32'd0);
    apb_expect(A_STATUS, 32'd0, 32'd1);
  endtask

  function automatic void set_grants(int cls, int mode);
    for (int p = 0; p < PORTS; p++)
      ports[p].grant_mode[cls] = mode;
  endfunction

  function automatic int min_beats(longint counts [PORTS]);
    longint lowest;
    lowest = counts[0];
    for (int p = 1; p < PORTS; p++)
      if (counts[p] < lowest)
        lowest = counts[p];
    return int'(lowest);
  endfunction

  task automatic finish_run();
    wait_idle(3000, "final drain");
    cycles(8);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < 3; c++)
        if (ports[p].fc_hdr[c] != INIT_HDR[c] || ports[p].fc_data[c] != INIT_DATA[c])
          fail($sformatf("port %0d: %s flow-control credits %0d/%0d at the end, expected %0d/%0d", p,
                         class_name[c], ports[p].fc_hdr[c], ports[p].fc_data[c], INIT_HDR[c], INIT_DATA[c]));
    if (scan_shifted)
      for (int b = 0; b < 16; b++)
        if (scan_high[b] && !scan_moved[b])
          fail($sformatf("scan_out[%0d] stayed high through the run, neither held low nor shifting", b));
    for (int p = 0; p < PORTS; p++)
      note($sformatf("port %0d: %0d TLPs in, %0d out, %0d beats out", p, ports[p].tlps_in,
                     ports[p].tlps_out, ports[p].beats_out));
    $display("FIGURE cycles %0d", now_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // helpers for the runs
  int fresh_page [PORTS];
  int recent [PORTS][$];

  initial
    for (int p = 0; p < PORTS; p++)
      fresh_page[p] = 0;

  // a request key that this port has not used since the run began
  function automatic int fresh_key(int port);
    int d;
    d = rng.below(4);
    fresh_page[port]++;
    return request_key(DESC_FUNC[d], DESC_WINDOW[d], (1024 + 256 * port + fresh_page[port]) % 2048);
  endfunction

  function automatic void remember(int port, int key, int keep);
    recent[port].push_back(key);
    while (recent[port].size() > keep)
      void'(recent[port].pop_front());
  endfunction

  function automatic int recent_key(int port);
    if (recent[port].size() == 0)
      return completion_key(CPL_FUNC[rng.below(3)]);
    return recent[port][rng.below(recent[port].size())];
  endfunction

  // a TLP of any class on a key, with up to max_beats data beats
  function automatic tlp random_on_key(int port, int key, int max_beats, int ro_percent);
    int beats;
    bit non_posted;
    non_posted = rng.chance(35);
    beats = rng.chance(30) ? 0 : rng.range(1, max_beats);
    if (non_posted && !key_is_completion(key))
      beats = (beats != 0) ? 1 : 0;
    return make_on_key(port, key, beats, rng.chance(ro_percent), non_posted);
  endfunction

  function automatic tlp random_tlp(int port, int miss_percent, int max_beats, int keep = 8);
    int key;
    if (rng.chance(miss_percent))
      key = fresh_key(port);
    else if (rng.chance(25))
      key = completion_key(CPL_FUNC[rng.below(3)]);
    else
      key = recent_key(port);
    remember(port, key, keep);
    return random_on_key(port, key, max_beats, 50);
  endfunction

  int worst_latency [int];

  task automatic check_latency(tlp t, int bound, string what);
    int latency;
    if (!t.appeared)
      fail($sformatf("%s never left", t.describe()));
    latency = int'(t.appear_cycle - t.take_cycle);
    if (!worst_latency.exists(bound) || latency > worst_latency[bound])
      worst_latency[bound] = latency;
    note($sformatf("%s latency %0d cycles (bound %0d): %s", what, latency, bound, t.describe()));
    if (latency > bound)
      fail($sformatf("%s took %0d cycles from ing_ to egr_, above the bound of %0d", t.describe(), latency, bound));
  endtask

  task automatic wait_until_sent(int limit, string what);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (ports[p].pending.size() != 0 || ports[p].has_sending())
          busy = 1'b1;
      if (busy) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          for (int p = 0; p < PORTS; p++)
            $display("  %s", ports[p].status());
          fail($sformatf("%s: the transaction layers could not send within %0d cycles", what, limit));
        end
      end
    end while (busy);
  endtask

  // until every TLP of a class has left every port
  task automatic wait_class_left(int cls, int limit, string what);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p].held(cls) != 0)
          busy = 1'b1;
        foreach (ports[p].pending[i])
          if (ports[p].pending[i].cls == cls)
            busy = 1'b1;
        if (ports[p].has_sending())
          if (ports[p].sending.cls == cls)
            busy = 1'b1;
      end
      if (busy) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          for (int p = 0; p < PORTS; p++)
            $display("  %s", ports[p].status());
          fail($sformatf("%s: %s TLPs still held after %0d cycles", what, class_name[cls], limit));
        end
      end
    end while (busy);
  endtask

  // one TLP on the key from every port, alone in the port
  task automatic access_key(int key, string what);
    for (int p = 0; p < PORTS; p++)
      void'(send(p, make_on_key(p, key, 0, 1'b1)));
    wait_idle(500, what);
  endtask

  task automatic expect_walks(int expected, string what);
    logic [31:0] walks;
    apb_read(A_WALKS, walks);
    if (walks !== 32'(expected))
      fail($sformatf("WALKS reads %0d after %s, expected %0d", walks, what, expected));
  endtask

  // completion functions with map entries of their own
  localparam int RING_FUNC = 8'h80;

  task automatic write_ring_maps(int count);
    for (int f = 0; f < count; f++)
      write_map(256 + RING_FUNC + f, rng.next());
  endtask

  // until no port has moved a beat on egress for the given number of cycles
  task automatic wait_quiet(int quiet, int limit, string what);
    longint beats;
    longint last;
    int     still;
    int     waited;
    last = -1;
    still = 0;
    waited = 0;
    while (still < quiet) begin
      @(negedge clk);
      beats = 0;
      for (int p = 0; p < PORTS; p++)
        beats += ports[p].beats_out;
      still = (beats == last) ? still + 1 : 0;
      last = beats;
      waited++;
      if (waited > limit)
        fail($sformatf("%s: egress still busy after %0d cycles", what, limit));
    end
  endtask

  // the core-domain read repeated while the APB side still sees the core in reset
  task automatic read_after_reset(logic [11:0] addr, output logic [31:0] rdata);
    bit error;
    bit completed;
    for (int attempt = 0; attempt < 6; attempt++) begin
      apb_access(1'b0, addr, '0, rdata, error, completed);
      if (!completed)
        fail($sformatf("APB read of 0x%03h ended by reset", addr));
      if (!error)
        return;
    end
    fail($sformatf("APB read of 0x%03h still fails six accesses after the core left reset", addr));
  endtask

  // sustained workload: all hits at one beat per cycle, then misses at the link rate
  task automatic test_workload();
    int     keys [PORTS][$];
    longint first [PORTS];
    longint last [PORTS];
    int     key;
    int     walks_floor;
    real    figure;
    real    traffic_start;
    logic [31:0] walks;

    startup();
    setup_translation();
    traffic_start = $realtime;

    walks_floor = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < CACHE_ENTRIES - 3 && k < 10; k++)
        keys[p].push_back(request_key(DESC_FUNC[k % 4], DESC_WINDOW[k % 4], 16 * p + k));
      for (int k = 0; k < 3; k++)
        keys[p].push_back(completion_key(CPL_FUNC[k]));
      for (int k = 0; k < keys[p].size(); k++)
        void'(send(p, make_on_key(p, keys[p][k], 1, 1'b0)));
      walks_floor += keys[p].size();
    end
    wait_idle(2000, "warm-up");

    // every payload size from one data beat to the maximum of eight, each on its own
    figure = 1.0;
    for (int beats = 1; beats <= 8; beats++) begin
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 2000 / (beats + 1) + 1; i++) begin
          key = keys[p][rng.below(keys[p].size())];
          void'(send(p, drawn_on_key(p, key, beats, 50, 30)));
        end
      cycles(200);
      for (int p = 0; p < PORTS; p++)
        first[p] = ports[p].beats_out;
      cycles(1000);
      for (int p = 0; p < PORTS; p++) begin
        last[p] = ports[p].beats_out - first[p];
        note($sformatf("port %0d, %0d data beats: %0d egress beats in the 1000-cycle window", p, beats, last[p]));
      end
      if (real'(min_beats(last)) / 1000.0 < figure)
        figure = real'(min_beats(last)) / 1000.0;
      wait_idle(3000, "all-hit phase");
    end

    for (int p = 0; p < PORTS; p++) begin
      ports[p].link_rate = 1'b1;
      for (int k = 0; k < keys[p].size(); k++)
        remember(p, keys[p][k], 12);
      for (int i = 0; i < 700; i++) begin
        if (rng.chance(12))
          key = fresh_key(p);
        else
          key = recent_key(p);
        remember(p, key, 12);
        void'(send(p, drawn_on_key(p, key, 1, 50, 30)));
      end
    end
    wait_idle(6000, "miss phase");
    $display("FIGURE traffic_start_ns %0.1f", traffic_start);
    $display("FIGURE traffic_end_ns %0.1f", $realtime);

    apb_read(A_WALKS, walks);
    note($sformatf("WALKS %0d", walks));
    if (walks < walks_floor)
      fail($sformatf("WALKS reads %0d, below the %0d keys that missed in the warm-up", walks, walks_floor));
    $display("FIGURE sustained_beats_per_cycle %0.4f", figure);
    if (figure < 1.0)
      fail($sformatf("sustained egress rate %0.4f beats per cycle is below one", figure));
  endtask

  // latency bounds, register reset values and register access
  task automatic test_latency();
    tlp          t;
    tlp          burst[$];
    int          key;
    int          walks;
    logic [31:0] value;
    logic [127:0] staged;

    scan_shift(512);
    startup();
    setup_translation(2);

    walks = 0;
    for (int p = 0; p < PORTS; p++) begin
      key = request_key(8'h05, 0, 100 + p);
      t = send(p, make_on_key(p, key, 1, 1'b0));
      wait_idle(500, "request miss");
      check_latency(t, 26, "request miss");
      t = send(p, make_on_key(p, key, 1, 1'b0));
      wait_idle(500, "request hit");
      check_latency(t, 10, "request hit");
      t = send(p, make_on_key(p, key, 0, 1'b0, 1'b1));
      wait_idle(500, "read hit");
      check_latency(t, 10, "read hit");

      key = completion_key(8'h3A);
      t = send(p, make_on_key(p, key, 2, 1'b0));
      wait_idle(500, "completion miss");
      check_latency(t, 26, "completion miss");
      t = send(p, make_on_key(p, key, 0, 1'b1));
      wait_idle(500, "completion hit");
      check_latency(t, 10, "completion hit");

      key = request_key(8'h05, 3, 7 + p);
      t = send(p, make_on_key(p, key, 0, 1'b0, 1'b1));
      wait_idle(500, "read miss");
      check_latency(t, 26, "read miss");
      walks += 3;

      // a spaced stream of hits meets the same bound
      ports[p].header_spacing = 4;
      burst = {};
      for (int i = 0; i < 8; i++) begin
        key = (i % 3 == 0) ? completion_key(8'h3A) : request_key(8'h05, (i % 2) ? 3 : 0, (i % 2) ? 7 + p : 100 + p);
        burst.push_back(send(p, make_on_key(p, key, i % 3, rng.chance(50))));
      end
      wait_idle(500, "spaced hits");
      foreach (burst[i])
        check_latency(burst[i], 10, "spaced hit");
      ports[p].header_spacing = 0;
    end
    apb_expect(A_WALKS, walks);
    $display("FIGURE hit_latency_cycles %0d", worst_latency[10]);
    $display("FIGURE miss_latency_cycles %0d", worst_latency[26]);

    // register access
    apb_expect(A_ID, ID_VALUE);
    apb_expect(A_STATUS, 32'd0, 32'd1);
    cfg.ro_enable.start_write(128'd0, ps_now());
    apb_write(A_CTRL, 32'hFFFF_FFFE);
    cfg.ro_enable.end_write(apb_done_ps);
    apb_expect(A_CTRL, 32'd0);
    cfg.ro_enable.start_write(128'd1, ps_now());
    apb_write(A_CTRL, 32'hFFFF_FFFF);
    cfg.ro_enable.end_write(apb_done_ps);
    apb_expect(A_CTRL, 32'd1);

    staged = random_desc();
    for (int i = 0; i < 4; i++)
      apb_write(A_DESC_DATA + 12'(4 * i), staged[32*i +: 32]);
    for (int i = 0; i < 4; i++)
      apb_expect(A_DESC_DATA + 12'(4 * i), staged[32*i +: 32]);
    check_desc(8'h05, 0);
    check_desc(8'h05, 3);

    write_map(511, 32'hA5C3_5A3C);
    write_map(0, 32'h5A3C_A5C3);
    apb_expect(A_MAP + 12'(4 * 511), 32'hA5C3_5A3C);
    apb_expect(A_MAP, 32'h5A3C_A5C3);
    apb_expect(A_MAP + 12'(4 * 8'h05), cfg.map_entry(8'h05).latest());
    apb_expect(A_MAP + 12'(4 * (256 + 8'h3A)), cfg.map_entry(256 + 8'h3A).latest());

    // addresses that the map does not list
    apb_read(12'h024, value, 1'b1);
    apb_read(12'h100, value, 1'b1);
    apb_read(12'h7FC, value, 1'b1);
    apb_write(12'h024, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h400, 32'h0000_0000, 1'b1);
    apb_write(12'h7FC, 32'h1234_5678, 1'b1);
    apb_expect(A_CTRL, 32'd1);
    apb_expect(A_WALKS, walks);
    for (int i = 0; i < 4; i++)
      apb_expect(A_DESC_DATA + 12'(4 * i), cfg.desc_entry(8'h05, 3).latest() >> (32 * i));
  endtask

  // ordering behind parked misses, with ro on and off and CTRL.ro_enable on and off
  task automatic test_ordering();
    int warm [PORTS];
    int missing;
    bit waiting;
    int waited;
    int key;
    tlp first [PORTS];
    tlp second [PORTS];
    tlp hit [PORTS];
    string outcome [PORTS];
    string expected;
    int between;
    int crossing;

    startup();
    setup_translation();

    for (int p = 0; p < PORTS; p++) begin
      warm[p] = request_key(8'hC1, 2, 40 + p);
      void'(send(p, make_on_key(p, warm[p], 1, 1'b0)));
      remember(p, warm[p], 8);
    end
    wait_idle(500, "warm-up");

    for (int phase = 0; phase < 3; phase++) begin
      write_ctrl(phase != 1);
      for (int p = 0; p < PORTS; p++) begin
        ports[p].gap_percent = 15;
        ports[p].beat_gap_percent = 5;
        ports[p].ready_percent = (phase == 2) ? 70 : 100;
        for (int c = 0; c < 3; c++)
          ports[p].grant_mode[c] = (phase == 2 && rng.chance(40)) ? 2 : 1;

        // a read and a write miss, then a write that hits
        void'(send(p, make_on_key(p, fresh_key(p), 0, 1'b0, 1'b1)));
        void'(send(p, make_on_key(p, fresh_key(p), 1, 1'b0)));
        void'(send(p, make_on_key(p, warm[p], 1, 1'b0)));
        for (int i = 0; i < 110; i++)
          void'(send(p, random_tlp(p, 25, 2)));
      end
      wait_idle(4000, $sformatf("ordering phase %0d", phase));
    end

    missing = 0;
    foreach (pairs.seen[a, b, c, d])
      if (pairs.seen[a][b][c][d] == 0) begin
        note($sformatf("never in flight together: later %s ro %0d behind earlier %s, ro_enable %0d",
                       class_name[a], c, class_name[b], d));
        missing++;
      end
    if (missing != 0)
      fail($sformatf("%0d of the 36 class pairs of the ordering table were never exercised", missing));

    // classes take turns after a stalled egress
    write_ctrl(1'b1);
    for (int p = 0; p < PORTS; p++) begin
      ports[p].gap_percent = 0;
      ports[p].beat_gap_percent = 0;
      ports[p].ready_percent = 100;
      for (int c = 0; c < 3; c++)
        ports[p].grant_mode[c] = 1;
      void'(send(p, make_on_key(p, completion_key(8'h77), 0, 1'b1)));
      void'(send(p, make_on_key(p, warm[p], 0, 1'b1, 1'b1)));
    end
    wait_idle(500, "hits before the stall");
    for (int p = 0; p < PORTS; p++) begin
      ports[p].ready_percent = 0;
      for (int i = 0; i < 10; i++) begin
        void'(send(p, make_on_key(p, warm[p], 0, 1'b0)));
        void'(send(p, make_on_key(p, warm[p], 0, 1'b1, 1'b1)));
        void'(send(p, make_on_key(p, completion_key(8'h77), 0, 1'b1)));
      end
    end
    wait_until_sent(1000, "TLPs held by a stalled egress");
    cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      ports[p].turns_check = 1'b1;
      ports[p].turns_skip = 4;
      ports[p].turns_seen = 0;
      ports[p].ready_percent = 100;
    end
    wait_idle(1000, "classes taking turns");
    for (int p = 0; p < PORTS; p++) begin
      ports[p].turns_check = 1'b0;
      if (ports[p].turns_seen < 24)
        fail($sformatf("bench error: port %0d: only %0d headers left after the stall", p, ports[p].turns_seen));
    end

    // The sixth completion miss waits untranslated behind five parked ones without credits.
    // Posted TLPs, two on each new key so that the walker keeps up, then keep the posted queue
    // untranslated, and the completions must still leave while they arrive.
    write_ring_maps(6);
    set_grants(CLS_CPL, 0);
    pulse_core_reset(10);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 6; i++)
        void'(send(p, make_tlp(p, completion_key(RING_FUNC + i), CLS_CPL, 1'b0, 1, 1'b1)));
    wait_until_sent(500, "completion misses without egress credits");
    cycles(60);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 300; i++) begin
        if (i % 2 == 0)
          key = fresh_key(p);
        void'(send(p, make_on_key(p, key, 0, 1'b0)));
      end
    cycles(150);
    for (int p = 0; p < PORTS; p++)
      if (ports[p].held(CLS_CPL) != 6)
        fail($sformatf("port %0d: %0d completions held without egress credits, expected 6", p, ports[p].held(CLS_CPL)));
    set_grants(CLS_CPL, 1);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      waiting = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (ports[p].held(CLS_CPL) != 0) begin
          waiting = 1'b1;
          if (ports[p].pending.size() == 0)
            fail($sformatf("port %0d: completions still held after %0d cycles of posted TLPs", p, waited));
        end
    end while (waiting);
    note($sformatf("completions left %0d cycles after their credits", waited));
    for (int p = 0; p < PORTS; p++)
      ports[p].pending = {};
    wait_idle(1000, "posted TLPs");

    // Two completions wait for data credits until one grant covers both, while a posted hit is
    // taken at a fixed phase and the grant is swept across it. The release takes the completions
    // in consecutive cycles, so the hit can come between them for one grant cycle only. A
    // completion leaves first in each step, so that the posted class holds the turn.
    set_grants(CLS_CPL, 3);
    pulse_core_reset(10);
    for (int p = 0; p < PORTS; p++) begin
      ports[p].budget_hdr[CLS_CPL] = 3 * 8;
      ports[p].budget_data[CLS_CPL] = 0;
      void'(send(p, make_on_key(p, warm[p], 1, 1'b0)));
      outcome[p] = "";
    end
    wait_idle(500, "posted hits before the sweep");
    for (int offset = 0; offset < 8; offset++) begin
      for (int p = 0; p < PORTS; p++) begin
        ports[p].budget_data[CLS_CPL] = 2;
        void'(send(p, make_tlp(p, completion_key(8'h77), CLS_CPL, 1'b1, 8, 1'b0)));
      end
      wait_idle(500, "completion before the sweep step");
      for (int p = 0; p < PORTS; p++) begin
        first[p] = send(p, make_tlp(p, completion_key(8'h77), CLS_CPL, 1'b1, 8, 1'b0));
        second[p] = send(p, make_tlp(p, completion_key(8'h77), CLS_CPL, 1'b1, 8, 1'b0));
      end
      wait_until_sent(500, "completions without data credits");
      cycles(30);

      // same SRAM phase in every step
      if (now_cycle % 2 != 0)
        cycles(1);
      for (int step = 0; step < 8; step++) begin
        if (step == 3)
          for (int p = 0; p < PORTS; p++)
            hit[p] = send(p, make_tlp(p, warm[p], CLS_P, 1'b1, 8, 1'b0));
        if (step == offset)
          for (int p = 0; p < PORTS; p++)
            ports[p].budget_data[CLS_CPL] = 4;
        cycles(1);
      end
      wait_idle(500, "completions on one grant");
      for (int p = 0; p < PORTS; p++)
        if (hit[p].appear_cycle < first[p].appear_cycle)
          outcome[p] = {outcome[p], "B"};
        else if (hit[p].appear_cycle < second[p].appear_cycle)
          outcome[p] = {outcome[p], "I"};
        else
          outcome[p] = {outcome[p], "A"};
    end
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d: posted hit after (A), between (I) or before (B) the two completions, by grant cycle: %s",
                     p, outcome[p]));
      if (outcome[p][0] != "A" || outcome[p][outcome[p].len() - 1] != "B")
        fail($sformatf("bench error: port %0d: the grant sweep %s does not span the posted hit", p, outcome[p]));
      between = 0;
      crossing = -1;
      for (int i = outcome[p].len() - 1; i >= 0; i--)
        if (outcome[p][i] == "I") begin
          between++;
          crossing = i;
        end
      expected = "";
      for (int i = 0; i < outcome[p].len(); i++)
        expected = {expected, (i < crossing) ? "A" : (i == crossing) ? "I" : "B"};
      if (outcome[p] != expected)
        fail($sformatf("port %0d: the posted hit came between two completions released by one grant in %0d grant cycles (%s), expected one",
                       p, between, outcome[p]));
    end
    for (int c = 0; c < 3; c++)
      set_grants(c, 1);
  endtask

  // R13: a held posted TLP passed by hundreds of relaxed completions, then R4: non-posted credits at zero
  task automatic test_credits();
    bit done;
    int waited;
    int key;
    int len;
    int beats;
    int header_credits;

    set_grants(CLS_P, 0);
    startup();
    setup_translation();

    for (int p = 0; p < PORTS; p++) begin
      void'(send(p, make_on_key(p, request_key(8'h05, 0, 3), 1, 1'b0)));
      for (int i = 0; i < 300; i++)
        void'(send(p, make_on_key(p, completion_key(CPL_FUNC[i % 3]), rng.below(2), 1'b1)));
    end
    waited = 0;
    do begin
      cycles(10);
      waited += 10;
      done = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (ports[p].pending.size() != 0 || ports[p].held(CLS_CPL) != 0 || ports[p].has_sending())
          done = 1'b0;
      if (waited > 4000)
        fail("relaxed completions did not pass the held posted TLP");
    end while (!done);
    for (int p = 0; p < PORTS; p++)
      if (ports[p].held(CLS_P) != 1)
        fail($sformatf("port %0d: the held posted TLP left without credits", p));

    // a later posted miss, and TLPs that must stay behind the posted ones
    for (int p = 0; p < PORTS; p++) begin
      void'(send(p, make_on_key(p, fresh_key(p), 1, 1'b0)));
      void'(send(p, make_on_key(p, completion_key(8'h77), 1, 1'b1)));
      void'(send(p, make_on_key(p, request_key(8'hC1, 2, 9), 0, 1'b1, 1'b1)));
      void'(send(p, make_on_key(p, completion_key(8'h77), 0, 1'b1)));
      void'(send(p, make_on_key(p, request_key(8'hC1, 2, 9), 0, 1'b0, 1'b1)));
      void'(send(p, make_on_key(p, request_key(8'hC1, 2, 9), 1, 1'b0, 1'b1)));
      void'(send(p, make_on_key(p, completion_key(8'h05), 1, 1'b0)));
      void'(send(p, make_on_key(p, completion_key(8'h3A), 0, 1'b0)));
      void'(send(p, make_on_key(p, completion_key(8'h77), 0, 1'b1)));
    end
    wait_until_sent(1000, "TLPs behind held posted TLPs");
    wait_quiet(64, 1000, "TLPs behind held posted TLPs");
    for (int p = 0; p < PORTS; p++)
      if (ports[p].held(CLS_P) != 2 || ports[p].held(CLS_NP) != 3 || ports[p].held(CLS_CPL) != 3)
        fail($sformatf("port %0d: %0d posted, %0d non-posted and %0d completions held, expected 2, 3 and 3",
                       p, ports[p].held(CLS_P), ports[p].held(CLS_NP), ports[p].held(CLS_CPL)));
    set_grants(CLS_P, 1);
    wait_idle(1000, "held posted TLPs");

    // non-posted egress credits at zero from reset
    set_grants(CLS_NP, 0);
    pulse_core_reset(10);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 160; i++)
        void'(send(p, random_tlp(p, 20, 2)));

    // more posted writes than six-bit sequence numbers count pass a held read
    for (int p = 0; p < PORTS; p++) begin
      void'(send(p, make_on_key(p, request_key(8'h05, 0, 3), 0, 1'b0, 1'b1)));
      for (int i = 0; i < 150; i++)
        void'(send(p, make_on_key(p, request_key(8'h05, 0, 3), 1, 1'b0)));
    end
    waited = 0;
    do begin
      cycles(10);
      waited += 10;
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p].held(CLS_P) != 0 || ports[p].held(CLS_CPL) != 0)
          done = 1'b0;
        foreach (ports[p].pending[i])
          if (ports[p].pending[i].cls != CLS_NP)
            done = 1'b0;
        if (ports[p].has_sending())
          if (ports[p].sending.cls != CLS_NP)
            done = 1'b0;
      end
      if (waited > 4000) begin
        for (int p = 0; p < PORTS; p++)
          $display("  %s", ports[p].status());
        fail("posted TLPs and completions stopped behind non-posted TLPs without egress credits");
      end
    end while (!done);
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d: %0d non-posted TLPs held without credits", p, ports[p].held(CLS_NP)));
      if (ports[p].held(CLS_NP) == 0)
        fail($sformatf("port %0d: non-posted TLPs left without egress credits", p));
    end
    set_grants(CLS_NP, 1);
    wait_idle(2000, "held non-posted TLPs");

    // exact grants: each class leaves as many TLPs as its header and data credits allow
    for (int c = 0; c < 3; c++)
      set_grants(c, 3);
    pulse_core_reset(10);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 6; i++)
        void'(send(p, make_tlp(p, request_key(8'hC1, 2, 9), CLS_NP, 1'b0, 1, 1'b0)));
      for (int i = 0; i < 6; i++)
        void'(send(p, make_tlp(p, completion_key(8'h77), CLS_CPL, 1'b1, 8, 1'b0)));
      for (int i = 0; i < 6; i++)
        void'(send(p, make_tlp(p, request_key(8'h05, 0, 3), CLS_P, 1'b1, 8, 1'b0)));
      ports[p].budget_hdr = '{4, 3, 6};
      ports[p].budget_data = '{5, 0, 7};
    end
    wait_until_sent(1000, "exact credits");
    wait_quiet(64, 1000, "exact credits");
    for (int p = 0; p < PORTS; p++)
      if (ports[p].held(CLS_P) != 4 || ports[p].held(CLS_NP) != 3 || ports[p].held(CLS_CPL) != 3)
        fail($sformatf("port %0d: %0d posted, %0d non-posted and %0d completions held on exact credits, expected 4, 3 and 3",
                       p, ports[p].held(CLS_P), ports[p].held(CLS_NP), ports[p].held(CLS_CPL)));
    for (int p = 0; p < PORTS; p++) begin
      ports[p].budget_hdr = '{2, 3, 0};
      ports[p].budget_data = '{7, 0, 5};
    end
    wait_idle(1000, "exact credits");

    // Credits granted beyond 128 header and 2,048 data credits before any TLP uses them, then
    // spent to within one TLP. Ports 0 and 1 spend posted data credits, ports 2 and 3 completion ones.
    pulse_core_reset(10);
    for (int p = 0; p < PORTS; p++) begin
      ports[p].budget_hdr = '{0, 250, 0};
      ports[p].budget_hdr[(p < 2) ? CLS_P : CLS_CPL] = 135;
      ports[p].budget_data[(p < 2) ? CLS_P : CLS_CPL] = 2100;
    end
    cycles(260);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 252; i++)
        void'(send(p, make_tlp(p, request_key(8'hC1, 2, 9), CLS_NP, 1'b0, 1, 1'b0)));
      for (int i = 0; i < 132; i++)
        if (p < 2)
          void'(send(p, make_tlp(p, request_key(8'h05, 0, 3), CLS_P, 1'b1, 64, 1'b0)));
        else
          void'(send(p, make_tlp(p, completion_key(8'h77), CLS_CPL, 1'b1, 64, 1'b0)));
    end
    wait_until_sent(3000, "credit range");
    wait_quiet(64, 2000, "credit range");
    for (int p = 0; p < PORTS; p++)
      if (ports[p].held(CLS_P) + ports[p].held(CLS_CPL) != 1 || ports[p].held(CLS_NP) != 2)
        fail($sformatf("port %0d: %0d non-posted and %0d posted or completion TLPs held after the credit range, expected 2 and 1",
                       p, ports[p].held(CLS_NP), ports[p].held(CLS_P) + ports[p].held(CLS_CPL)));
    for (int c = 0; c < 3; c++)
      set_grants(c, 1);
    wait_idle(1000, "credit range");

    // Reads fill every non-posted slot behind a held posted TLP before they get egress credits,
    // without RO before a core reset in mid-traffic and with RO after it. RO lets no read pass.
    set_grants(CLS_P, 0);
    for (int relaxed = 0; relaxed < 2; relaxed++) begin
      set_grants(CLS_NP, 0);
      pulse_core_reset(10);
      for (int p = 0; p < PORTS; p++) begin
        void'(send(p, make_on_key(p, request_key(8'h05, 0, 3), 1, 1'b0)));
        for (int i = 0; i < NP_HDR_CREDITS; i++)
          void'(send(p, make_tlp(p, request_key(8'hC1, 2, 9), CLS_NP, i % 2, 1, relaxed)));
      end
      wait_until_sent(1000, "reads behind a held posted TLP");
      cycles(40);
      set_grants(CLS_NP, 1);
      cycles(100);
      for (int p = 0; p < PORTS; p++)
        if (ports[p].held(CLS_P) != 1 || ports[p].held(CLS_NP) != NP_HDR_CREDITS)
          fail($sformatf("port %0d: %0d posted and %0d non-posted TLPs held, expected 1 and %0d", p,
                         ports[p].held(CLS_P), ports[p].held(CLS_NP), NP_HDR_CREDITS));
    end
    set_grants(CLS_P, 1);
    wait_idle(1000, "held posted TLPs");

    // parked misses on exact data credits, two and sixteen credits each
    write_ring_maps(CPL_REPLAY);
    for (int c = 0; c < 3; c++)
      set_grants(c, 3);
    for (int size = 0; size < 2; size++) begin
      pulse_core_reset(10);
      for (int p = 0; p < PORTS; p++) begin
        ports[p].budget_hdr = '{P_REPLAY, 0, CPL_REPLAY};
        ports[p].budget_data = '{0, 0, 0};
        for (int i = 0; i < P_REPLAY; i++) begin
          key = fresh_key(p);
          len = size ? 61 + int'(rng.below(4)) : 8;
          void'(send(p, make_tlp(p, key, CLS_P, 1'b1, len, 1'b0)));
        end
        for (int i = 0; i < CPL_REPLAY; i++) begin
          len = size ? 64 : 5 + int'(rng.below(4));
          void'(send(p, make_tlp(p, completion_key(RING_FUNC + i), CLS_CPL, 1'b1, len, 1'b1)));
        end
      end
      wait_until_sent(1000, "parked misses without data credits");
      cycles(100);
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p].held(CLS_P) != P_REPLAY || ports[p].held(CLS_CPL) != CPL_REPLAY)
          fail($sformatf("port %0d: %0d posted and %0d completions held without data credits, expected %0d and %0d",
                         p, ports[p].held(CLS_P), ports[p].held(CLS_CPL), P_REPLAY, CPL_REPLAY));
        if (size)
          ports[p].budget_data = '{16 * 3 - 1, 0, 16 * 2 - 1};
        else
          ports[p].budget_data = '{2 * 3 + 1, 0, 2 * 2 + 1};
      end
      wait_quiet(64, 1000, "parked misses on exact data credits");
      for (int p = 0; p < PORTS; p++)
        if (ports[p].held(CLS_P) != P_REPLAY - 3 + size || ports[p].held(CLS_CPL) != CPL_REPLAY - 2 + size)
          fail($sformatf("port %0d: %0d posted and %0d completions held on exact data credits, expected %0d and %0d",
                         p, ports[p].held(CLS_P), ports[p].held(CLS_CPL), P_REPLAY - 3 + size, CPL_REPLAY - 2 + size));
      for (int c = 0; c < 3; c++)
        set_grants(c, 1);
      wait_idle(1000, "parked misses");
      for (int c = 0; c < 3; c++)
        set_grants(c, 3);
    end

    // A parked posted miss and a posted hit behind it, on credits for the miss alone. In the last
    // trial the header credits cover both, so only the data credits left once the miss has gone
    // from replay hold the hit.
    for (int trial = 0; trial < 3; trial++) begin
      beats = (trial == 0) ? 0 : 1;
      header_credits = (trial == 2) ? 2 : 1;
      pulse_core_reset(10);
      for (int p = 0; p < PORTS; p++) begin
        ports[p].budget_hdr = '{0, 1, 0};
        ports[p].budget_data = '{0, 0, 0};
        void'(send(p, make_on_key(p, request_key(8'hC1, 2, 90), 0, 1'b1, 1'b1)));
      end
      wait_idle(500, "read on the key of the posted hit");
      for (int p = 0; p < PORTS; p++) begin
        key = fresh_key(p);
        void'(send(p, make_tlp(p, key, CLS_P, beats, 8, 1'b0)));
        void'(send(p, make_tlp(p, request_key(8'hC1, 2, 90), CLS_P, beats, 8, 1'b0)));
      end
      wait_until_sent(500, "posted miss and hit");
      cycles(60);
      for (int p = 0; p < PORTS; p++) begin
        ports[p].budget_hdr = '{header_credits, 0, 0};
        ports[p].budget_data = '{2 * beats, 0, 0};
      end
      wait_quiet(64, 500, "posted miss on credits for one TLP");
      for (int p = 0; p < PORTS; p++)
        if (ports[p].held(CLS_P) != 1)
          fail($sformatf("port %0d: %0d posted TLPs held on credits for one of two, expected 1", p, ports[p].held(CLS_P)));
      for (int p = 0; p < PORTS; p++) begin
        ports[p].budget_hdr = '{1, 0, 0};
        ports[p].budget_data = '{2 * beats, 0, 0};
      end
      wait_idle(500, "posted hit");
    end
    for (int c = 0; c < 3; c++)
      set_grants(c, 1);
  endtask

  // R2: fills and hits meet on a full cache
  task automatic test_fill_race();
    int keys [PORTS][$];
    int cached [PORTS][CACHE_ENTRIES];
    int key;
    int beats;

    startup();
    setup_translation();

    // A hit on each cached key is followed at once by a miss, so that every victim choice meets
    // a hit in its compare cycle, and the fill lands among the hits that follow.
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < CACHE_ENTRIES; k++) begin
        cached[p][k] = request_key(DESC_FUNC[k % 4], DESC_WINDOW[k % 4], 384 + 32 * p + k);
        void'(send(p, make_on_key(p, cached[p][k], 0, 1'b0)));
      end
    wait_idle(1000, "cache fill");
    for (int round = 0; round < 2; round++)
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < CACHE_ENTRIES; k++) begin
          void'(send(p, drawn_on_key(p, cached[p][k], 0, 50, 50)));
          void'(send(p, drawn_on_key(p, fresh_key(p), 0, 50, 50)));
          for (int i = 1; i <= 6; i++)
            void'(send(p, drawn_on_key(p, cached[p][(k + i) % CACHE_ENTRIES], round, 50, 50)));
        end
    wait_idle(3000, "hits against victim choice");

    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < CACHE_ENTRIES + 8; k++)
        keys[p].push_back(request_key(DESC_FUNC[k % 4], DESC_WINDOW[k % 4], 512 + 32 * p + k));
      for (int k = 0; k < 3; k++)
        keys[p].push_back(completion_key(CPL_FUNC[k]));
      for (int i = 0; i < 400; i++) begin
        if (rng.chance(35))
          key = keys[p][rng.below(keys[p].size())];
        else
          key = recent_key(p);
        remember(p, key, 10);
        beats = rng.chance(40);
        void'(send(p, drawn_on_key(p, key, beats, 50, 40)));
      end
    end
    wait_idle(4000, "cache pressure");

    // Two parked misses in each class, the first translated and held for egress credits, which
    // arrive in a different cycle each time, so that the first leaves as the second is filled.
    write_ring_maps(2);
    for (int delay = 0; delay < 24; delay++) begin
      for (int c = 0; c < 3; c++)
        set_grants(c, 0);
      pulse_core_reset(10);
      for (int i = 0; i < 2; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          key = fresh_key(p);
          void'(send(p, make_on_key(p, key, 0, 1'b1)));
          key = fresh_key(p);
          void'(send(p, make_on_key(p, key, 0, 1'b1, 1'b1)));
          void'(send(p, make_on_key(p, completion_key(RING_FUNC + i), 0, 1'b1)));
        end
        wait_until_sent(100, "parked misses");
        if (i == 0)
          cycles(40);
      end
      cycles(delay);
      for (int c = 0; c < 3; c++)
        set_grants(c, 1);
      wait_idle(300, "parked misses released as they are filled");
    end
  endtask

  // R5: page-opening bursts counted through WALKS, and R3: window 7 of one function as request and completion
  task automatic test_walks();
    int          key;
    int          expected;
    logic [31:0] walks;
    tlp          t;
    logic [31:0] rid;
    int          ring [CACHE_ENTRIES];
    int          spare [$];
    int          turn;
    int          hole;
    int          turnover [$];

    startup();
    setup_translation();
    write_map(256 + 8'h11, rng.next());
    write_map(256 + 8'h13, rng.next());

    expected = 0;
    for (int burst = 0; burst < 5; burst++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (burst % 2 == 0)
          key = request_key(DESC_FUNC[burst % 4], DESC_WINDOW[burst % 4], 200 + 8 * burst + p);
        else
          key = completion_key(8'h10 + burst);
        for (int i = 0; i < 10; i++)
          void'(send(p, drawn_on_key(p, key, (burst == 2) ? 0 : 1, 50, 30)));
      end
      wait_idle(1000, "page-opening burst");
      expected += PORTS;
      apb_expect(A_WALKS, expected);
    end

    rid = cfg.map_entry(8'h3A).latest();
    if (cfg.map_entry(256 + 8'h3A).latest() == rid)
      write_map(256 + 8'h3A, ~rid);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 5; i++) begin
        t = make_on_key(p, completion_key(8'h3A), 1, 1'b0);
        t.header[H_WIN_LO +: 3] = 3'd7;
        t.header[H_PAGE_LO +: 11] = 11'd0;
        if (p % 2 == 0) begin
          void'(send(p, make_on_key(p, request_key(8'h3A, 7, 0), 1, 1'b0)));
          void'(send(p, t));
        end else begin
          void'(send(p, t));
          void'(send(p, make_on_key(p, request_key(8'h3A, 7, 0), 0, 1'b0, 1'b1)));
        end
      end
    wait_idle(1000, "window 7 request and completion");
    expected += 2 * PORTS;
    apb_expect(A_WALKS, expected);

    // Every header a new key, so that the walker queue, the replay entries of a class or the whole
    // cache run out of room and TLPs wait untranslated. A key whose entry is filled and replaced
    // before its waiting TLP is looked up again is walked again, so only a floor is known.
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 40; i++) begin
        key = fresh_key(p);
        void'(send(p, drawn_on_key(p, key, (i % 5 == 4) ? 1 : 0, 50, 40)));
      end
    wait_idle(3000, "miss storm");
    apb_read(A_WALKS, walks);
    note($sformatf("%0d walks for %0d new keys", walks - expected, 40 * PORTS));
    if (walks < expected + 40 * PORTS)
      fail($sformatf("WALKS reads %0d after %0d new keys, expected at least %0d", walks, 40 * PORTS,
                     expected + 40 * PORTS));

    // as many keys as entries after a reset
    write_ring_maps(CACHE_ENTRIES + 2);
    pulse_core_reset(10);
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < CACHE_ENTRIES; k++)
        for (int p = 0; p < PORTS; p++)
          void'(send(p, make_on_key(p, request_key(8'h05, 0, 600 + k), 1, 1'b0)));
      wait_idle(1000, "keys that fit the cache");
    end
    expected = CACHE_ENTRIES;
    expect_walks(PORTS * expected, "as many keys as cache entries, each sent twice");

    // Replacements one at a time. ring[r] is the key in the r-th entry of the rotation, and the
    // completions carry 16 data credits while they are parked.
    for (int k = 0; k < CACHE_ENTRIES; k++) begin
      ring[k] = completion_key(RING_FUNC + k);
      for (int p = 0; p < PORTS; p++)
        void'(send(p, make_tlp(p, ring[k], CLS_CPL, 1'b1, 61 + int'(rng.below(4)), 1'b1)));
      wait_idle(500, "replacement");
    end
    for (int k = 0; k < CACHE_ENTRIES; k++)
      for (int p = 0; p < PORTS; p++)
        void'(send(p, make_on_key(p, ring[k], 0, 1'b1)));
    wait_idle(1000, "keys of the last rotation");
    expected += CACHE_ENTRIES;
    expect_walks(PORTS * expected, "a full rotation of replacements");

    // A map write leaves one invalid entry, which the next miss takes without moving the turn.
    // The miss after it replaces the entry whose turn it is, and the key behind the hole must
    // still hit. The hole goes round every entry, nine ahead of the turn.
    spare = {completion_key(RING_FUNC + CACHE_ENTRIES), completion_key(RING_FUNC + CACHE_ENTRIES + 1)};
    turn = 0;
    for (int step = 0; step < CACHE_ENTRIES; step++) begin
      hole = (turn + 9) % CACHE_ENTRIES;
      write_map(256 + ((ring[hole] >> 14) & 8'hFF), rng.next());
      spare.push_back(ring[hole]);
      ring[hole] = spare.pop_front();
      access_key(ring[hole], "miss into the invalid entry");
      spare.push_back(ring[turn]);
      ring[turn] = spare.pop_front();
      access_key(ring[turn], "replacement in turn");
      turn = (turn + 1) % CACHE_ENTRIES;
      access_key(ring[(hole + 1) % CACHE_ENTRIES], "hit behind the filled hole");
      expected += 2;
      expect_walks(PORTS * expected, $sformatf("hole %0d of the rotation filled", step));
    end

    // A posted miss behind a held posted hit parks with its translation, so it is walked once
    // although relaxed completions on 24 keys pass it and turn the cache over before it may leave.
    set_grants(CLS_P, 0);
    pulse_core_reset(10);
    for (int p = 0; p < PORTS; p++)
      void'(send(p, make_on_key(p, request_key(8'hC1, 2, 77), 0, 1'b1, 1'b1)));
    wait_idle(500, "read on the key of the held hit");
    for (int p = 0; p < PORTS; p++) begin
      void'(send(p, make_on_key(p, request_key(8'hC1, 2, 77), 1, 1'b0)));
      void'(send(p, make_on_key(p, request_key(8'hC1, 2, 78), 1, 1'b0)));
    end
    cycles(60);
    for (int p = 0; p < PORTS; p++)
      if (ports[p].held(CLS_P) != 2)
        fail($sformatf("port %0d: %0d posted TLPs held without egress credits, expected 2", p, ports[p].held(CLS_P)));
    turnover = {completion_key(8'h05), completion_key(8'h3A), completion_key(8'h77)};
    for (int f = 0; f < CACHE_ENTRIES + 2; f++)
      turnover.push_back(completion_key(RING_FUNC + f));
    for (int group = 0; group < turnover.size() / 4; group++) begin
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 4; i++)
          void'(send(p, make_on_key(p, turnover[4 * group + i], 0, 1'b1)));
      wait_class_left(CLS_CPL, 500, "relaxed completions past the held posted TLPs");
    end
    expected = 2 + turnover.size() / 4 * 4;
    expect_walks(PORTS * expected, "completions that turned the cache over");
    set_grants(CLS_P, 1);
    wait_idle(1000, "held posted TLPs");
    expect_walks(PORTS * expected, "the parked posted miss left");

    // a second TLP of a missing key meets the fill in its compare or translate cycle
    expected = PORTS * expected;
    for (int gap = 0; gap < 16; gap++) begin
      key = fresh_key(0);
      void'(send(0, make_on_key(0, key, 1, 1'b0)));
      cycles(gap);
      void'(send(0, make_on_key(0, key, 1, 1'b0)));
      wait_idle(1000, "two TLPs of one missing key");
      expected++;
      expect_walks(expected, $sformatf("two TLPs of one missing key %0d cycles apart", gap));
    end
  endtask

  // R6: descriptor and map rewrites with misses in flight
  task automatic test_rewrite();
    bit writing;
    int key;
    int window;
    int beats;
    int writes;
    int keys [CACHE_ENTRIES];

    startup();
    setup_translation();
    for (int p = 0; p < PORTS; p++)
      ports[p].gap_percent = 30;

    writing = 1'b1;
    fork
      begin
        for (int round = 0; round < 4; round++) begin
          write_desc(8'h05, 0, random_desc());
          write_map(8'h05, rng.next());
          write_desc(8'h05, 3, random_desc());
          write_map(256 + 8'h05, rng.next());
        end
        writing = 1'b0;
      end
      while (writing) begin
        for (int p = 0; p < PORTS; p++)
          while (ports[p].pending.size() < 4) begin
            if (rng.chance(45)) begin
              fresh_page[p]++;
              key = request_key(8'h05, rng.chance(50) ? 3 : 0, (1024 + 256 * p + fresh_page[p]) % 2048);
            end else if (rng.chance(30))
              key = completion_key(8'h05);
            else
              key = recent_key(p);
            remember(p, key, 6);
            void'(send(p, random_on_key(p, key, 2, 50)));
          end
        cycles(1);
      end
    join
    wait_idle(2000, "rewrite traffic");
    check_desc(8'h05, 0);
    check_desc(8'h05, 3);
    apb_expect(A_MAP + 12'(4 * 8'h05), cfg.map_entry(8'h05).latest());

    // Map writes to functions that no TLP uses meet the walks and repeat none of them. Then a
    // commit of another window keeps the function's entries, and a map write drops them all.
    for (int p = 0; p < PORTS; p++)
      ports[p].gap_percent = 0;
    for (int round = 0; round < 3; round++) begin
      window = (round == 1) ? 0 : 3;
      pulse_core_reset(10);
      for (int k = 0; k < CACHE_ENTRIES; k++)
        keys[k] = request_key(8'h05, window, 1500 + CACHE_ENTRIES * round + k);
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 3 * CACHE_ENTRIES; i++) begin
          beats = int'(rng.below(2));
          void'(send(p, drawn_on_key(p, keys[i % CACHE_ENTRIES], beats, 50, 30)));
        end
      writing = 1'b1;
      writes = 0;
      fork
        begin
          wait_idle(2000, "misses of one function");
          writing = 1'b0;
        end
        while (writing) begin
          write_map(8'hE0 + round, rng.next());
          write_map(256 + 8'hE0 + round, rng.next());
          writes += 2;
        end
      join
      note($sformatf("%0d map writes of other functions during the misses", writes));
      expect_walks(PORTS * CACHE_ENTRIES, "misses that met map writes of other functions");

      write_desc(8'h05, 3 - window, random_desc());
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < CACHE_ENTRIES; k++)
          void'(send(p, make_on_key(p, keys[k], 0, 1'b0)));
      wait_idle(1000, "hits after a commit of another window");
      expect_walks(PORTS * CACHE_ENTRIES, "a commit of another window of the function");

      write_map(8'h05, rng.next());
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < CACHE_ENTRIES; k++)
          void'(send(p, make_on_key(p, keys[k], 0, 1'b0)));
      wait_idle(1000, "misses after a map write");
      expect_walks(2 * PORTS * CACHE_ENTRIES, "a map write to the function");
    end
  endtask

  // a core-domain write with rst_n asserted a given number of clk cycles after it starts
  task automatic write_under_core_reset(logic [11:0] addr, logic [31:0] wdata, int offset,
                                        output bit error, output longint start_ps, output longint done_ps);
    logic [31:0] rdata;
    bit          completed;
    fork
      begin
        apb_access(1'b1, addr, wdata, rdata, error, completed);
        start_ps = apb_start_ps;
        done_ps = apb_done_ps;
      end
      begin
        wait (apb_psel === 1'b1);
        cycles(offset);
        core_reset_assert();
      end
    join
    if (!completed)
      fail("APB access ended without apb_presetn");
    cycles(8);
    core_reset_release();
    wait_core_running();
  endtask

  // R7: rst_n alone, in mid-traffic and in the middle of an APB access
  task automatic test_core_reset();
    logic [31:0]  value;
    logic [31:0]  old_value;
    logic [127:0] old_desc;
    logic [127:0] new_desc;
    logic [127:0] read_back;
    bit           error;
    longint       start_ps;
    longint       done_ps;
    int           duration;
    int           outcomes [2];

    startup();
    setup_translation();

    // mid-traffic
    for (int p = 0; p < PORTS; p++) begin
      ports[p].gap_percent = 10;
      for (int i = 0; i < 300; i++)
        void'(send(p, random_tlp(p, 20, 3)));
    end
    cycles(250 + int'(rng.below(50)));
    core_reset_assert();

    // core-domain accesses in reset fail and change nothing
    repeat (4) @(posedge apb_pclk);
    apb_expect(A_STATUS, 32'd1, 32'd1);
    apb_write(A_MAP + 12'(4 * 8'h05), ~cfg.map_entry(8'h05).latest(), 1'b1);
    apb_read(A_CTRL, value, 1'b1);
    apb_write(A_DESC_CMD, {1'b1, 20'd0, 3'd0, 8'h05}, 1'b1);
    core_reset_release();

    // an access in the first APB cycle after the core leaves reset
    repeat (3) @(posedge clk);
    read_after_reset(A_CTRL, value);
    if (value !== 32'd1)
      fail($sformatf("CTRL reads 0x%08h after the core reset", value));
    apb_expect(A_WALKS, 32'd0);
    wait_core_running();
    apb_expect(A_STATUS, 32'd0, 32'd1);
    apb_expect(A_MAP + 12'(4 * 8'h05), cfg.map_entry(8'h05).latest());
    check_desc(8'h05, 0);

    // traffic after the reset, from the initial credits
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 80; i++)
        void'(send(p, random_tlp(p, 20, 3)));
    wait_idle(2000, "traffic after the core reset");

    // rst_n in the middle of a map write
    write_map(496, rng.next());
    duration = int'(apb_done_cycle - apb_start_cycle);
    note($sformatf("map write takes %0d clk cycles", duration));
    outcomes = '{0, 0};
    for (int offset = 0; offset <= duration + 4; offset += (duration + 4) / 9 + 1) begin
      old_value = cfg.map_entry(496).latest();
      value = rng.next();
      write_under_core_reset(A_MAP + 12'(4 * 496), value, offset, error, start_ps, done_ps);
      read_after_reset(A_MAP + 12'(4 * 496), read_back[31:0]);
      if (read_back[31:0] !== (error ? old_value : value))
        fail($sformatf("map write with rst_n after %0d cycles: apb_pslverr %0d but the entry reads 0x%08h (old 0x%08h, new 0x%08h)",
                       offset, error, read_back[31:0], old_value, value));
      if (!error)
        cfg.map_entry(496).push({96'd0, value}, start_ps, done_ps);
      outcomes[error]++;
    end
    note($sformatf("map write under rst_n: %0d took effect, %0d failed", outcomes[0], outcomes[1]));
    if (outcomes[0] == 0 || outcomes[1] == 0)
      fail("the rst_n sweep did not reach both outcomes of a map write");

    // rst_n in the middle of a descriptor commit
    write_desc(8'h99, 5, random_desc());
    outcomes = '{0, 0};
    for (int offset = 0; offset <= duration + 4; offset += (duration + 4) / 4 + 1) begin
      old_desc = cfg.desc_entry(8'h99, 5).latest();
      new_desc = random_desc();
      for (int i = 0; i < 4; i++)
        apb_write(A_DESC_DATA + 12'(4 * i), new_desc[32*i +: 32]);
      write_under_core_reset(A_DESC_CMD, {1'b1, 20'd0, 3'd5, 8'h99}, offset, error, start_ps, done_ps);
      read_after_reset(A_CTRL, value);
      read_desc(8'h99, 5, read_back);
      if (!error && read_back !== new_desc)
        fail($sformatf("descriptor commit with rst_n after %0d cycles completed without error but reads 0x%032h, expected 0x%032h",
                       offset, read_back, new_desc));
      if (error && read_back !== old_desc)
        fail($sformatf("descriptor commit with rst_n after %0d cycles failed but changed the descriptor to 0x%032h",
                       offset, read_back));
      if (!error)
        cfg.desc_entry(8'h99, 5).push(new_desc, start_ps, done_ps);
      outcomes[error]++;
    end
    note($sformatf("descriptor commit under rst_n: %0d took effect, %0d failed", outcomes[0], outcomes[1]));
    if (outcomes[0] == 0 || outcomes[1] == 0)
      fail("the rst_n sweep did not reach both outcomes of a descriptor commit");
  endtask

  task automatic apb_reset_pulse(int length);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (length) @(negedge apb_pclk);
    apb_presetn = 1'b1;
  endtask

  // A write with apb_presetn asserted offset_ps after apb_psel rises. The pin is asynchronous, so
  // the sweep steps below one APB cycle, where the core takes the request.
  task automatic write_under_apb_reset(logic [11:0] addr, logic [31:0] wdata, int offset_ps,
                                       output bit completed, output bit error, output longint start_ps);
    logic [31:0] rdata;
    fork
      begin
        apb_access(1'b1, addr, wdata, rdata, error, completed);
        start_ps = apb_start_ps;
      end
      begin
        wait (apb_psel === 1'b1);
        #(real'(offset_ps) / 1000.0);
        apb_presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (3) @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join
    repeat (2) @(posedge apb_pclk);
  endtask

  localparam int APB_RESET_OFFSET [16] = '{200, 600, 1000, 1400, 1800, 2300, 2900, 3700, 5100, 6100,
                                           8000, 15100, 25100, 35100, 60100, 90100};

  // R7: apb_presetn alone, in mid-traffic and in the middle of an access
  task automatic test_apb_reset();
    logic [31:0]  value;
    logic [31:0]  old_value;
    logic [127:0] old_desc;
    logic [127:0] new_desc;
    logic [127:0] read_back;
    bit           completed;
    bit           error;
    bit           writing;
    longint       start_ps;
    int           outcomes [2];

    startup();
    setup_translation();
    write_ctrl(1'b0);
    write_map(496, rng.next());
    write_desc(8'h99, 5, random_desc());

    // mid-traffic, with an access in the first cycle after the reset ends
    for (int p = 0; p < PORTS; p++) begin
      ports[p].gap_percent = 10;
      for (int i = 0; i < 200; i++)
        void'(send(p, random_tlp(p, 20, 3)));
    end
    cycles(200);
    apb_reset_pulse(3);
    repeat (2) @(posedge apb_pclk);
    apb_expect(A_ID, ID_VALUE);
    apb_expect(A_CTRL, 32'd0);
    apb_expect(A_MAP + 12'(4 * 496), cfg.map_entry(496).latest());
    write_ctrl(1'b1);

    // accesses cut by apb_presetn, with traffic going on
    writing = 1'b1;
    fork
      begin
        outcomes = '{0, 0};
        for (int trial = 0; trial < 16; trial++) begin
          old_value = cfg.map_entry(496).latest();
          value = rng.next();
          write_under_apb_reset(A_MAP + 12'(4 * 496), value, APB_RESET_OFFSET[trial], completed, error, start_ps);
          if (completed && error)
            fail("map write completed with apb_pslverr");
          apb_read(A_MAP + 12'(4 * 496), read_back[31:0]);
          if (read_back[31:0] !== old_value && read_back[31:0] !== value)
            fail($sformatf("map write cut by apb_presetn %0d ps after apb_psel rose left 0x%08h (old 0x%08h, new 0x%08h)",
                           APB_RESET_OFFSET[trial], read_back[31:0], old_value, value));
          note($sformatf("map write with apb_presetn %0d ps after apb_psel: %s", APB_RESET_OFFSET[trial],
                         (read_back[31:0] === value) ? "took effect" : "no effect"));
          if (read_back[31:0] === value && value !== old_value) begin
            cfg.map_entry(496).push({96'd0, value}, start_ps, apb_done_ps);
            outcomes[0]++;
          end else
            outcomes[1]++;
        end
        note($sformatf("map write under apb_presetn: %0d took effect, %0d had none", outcomes[0], outcomes[1]));
        if (outcomes[0] == 0 || outcomes[1] == 0)
          fail("the apb_presetn sweep did not reach both outcomes of a map write");

        outcomes = '{0, 0};
        for (int trial = 0; trial < 16; trial++) begin
          old_desc = cfg.desc_entry(8'h99, 5).latest();
          new_desc = random_desc();
          for (int i = 0; i < 4; i++)
            apb_write(A_DESC_DATA + 12'(4 * i), new_desc[32*i +: 32]);
          write_under_apb_reset(A_DESC_CMD, {1'b1, 20'd0, 3'd5, 8'h99}, APB_RESET_OFFSET[trial], completed, error, start_ps);
          if (completed && error)
            fail("descriptor commit completed with apb_pslverr");
          read_desc(8'h99, 5, read_back);
          if (read_back !== old_desc && read_back !== new_desc)
            fail($sformatf("descriptor commit cut by apb_presetn %0d ps after apb_psel rose left 0x%032h (old 0x%032h, new 0x%032h)",
                           APB_RESET_OFFSET[trial], read_back, old_desc, new_desc));
          if (read_back === new_desc) begin
            cfg.desc_entry(8'h99, 5).push(new_desc, start_ps, apb_done_ps);
            outcomes[0]++;
          end else
            outcomes[1]++;
        end
        note($sformatf("descriptor commit under apb_presetn: %0d took effect, %0d had none", outcomes[0], outcomes[1]));
        if (outcomes[0] == 0 || outcomes[1] == 0)
          fail("the apb_presetn sweep did not reach both outcomes of a descriptor commit");
        writing = 1'b0;
      end
      while (writing) begin
        for (int p = 0; p < PORTS; p++)
          while (ports[p].pending.size() < 3)
            void'(send(p, random_tlp(p, 15, 2)));
        cycles(1);
      end
    join
    wait_idle(2000, "traffic during APB resets");
  endtask

  // back-to-back header-only TLPs, then data credits filled exactly with payloads that round
  task automatic test_headers();
    int     keys [PORTS][$];
    int     key;
    longint started;
    int     count;
    int     credits [$];
    int     len;
    tlp     t;

    startup();
    setup_translation();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 8; k++)
        keys[p].push_back(request_key(DESC_FUNC[k % 4], DESC_WINDOW[k % 4], 64 + 8 * p + k));
      keys[p].push_back(completion_key(8'h05));
      keys[p].push_back(completion_key(8'h77));
      for (int k = 0; k < keys[p].size(); k++)
        void'(send(p, make_on_key(p, keys[p][k], 0, 1'b0)));
    end
    wait_idle(1000, "warm-up");

    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 64; i++) begin
        key = keys[p][rng.below(keys[p].size())];
        void'(send(p, drawn_on_key(p, key, 0, 50, 50)));
      end
    started = now_cycle;
    wait_until_sent(1000, "header-only burst");
    count = int'(now_cycle - started);
    note($sformatf("64 header-only TLPs per port taken in %0d cycles", count));
    if (count > 2 * 64 + 12)
      fail($sformatf("back-to-back headers taken at fewer than one per two cycles (%0d cycles for 64)", count));
    wait_idle(1000, "header-only burst");

    // every class filled to its credits while egress credits are held
    for (int c = 0; c < 3; c++)
      set_grants(c, 0);
    pulse_core_reset(10);
    for (int p = 0; p < PORTS; p++) begin
      credits = {};
      for (int i = 0; i < P_HDR_CREDITS; i++)
        credits.push_back(P_DATA_CREDITS / P_HDR_CREDITS + (i < P_DATA_CREDITS % P_HDR_CREDITS));
      for (int i = 0; i < P_HDR_CREDITS; i++) begin
        int j;
        int swap;
        j = rng.below(P_HDR_CREDITS);
        swap = credits[i];
        credits[i] = credits[j];
        credits[j] = swap;
      end
      for (int i = 0; i < P_HDR_CREDITS; i++) begin
        len = 4 * credits[i] - int'(rng.below(4));
        if (len % 16 == 0)
          len--;
        t = make_tlp(p, request_key(DESC_FUNC[i % 4], DESC_WINDOW[i % 4], 64 + 8 * p + i % 8), CLS_P, 1'b1, len, rng.chance(50));
        void'(send(p, t));
      end
      for (int i = 0; i < NP_HDR_CREDITS; i++)
        void'(send(p, make_tlp(p, keys[p][i % 8], CLS_NP, 1'b1, 1, rng.chance(50))));
      for (int i = 0; i < CPL_HDR_CREDITS; i++) begin
        len = (i % 2) ? 63 - int'(rng.below(3)) : 49 + int'(rng.below(3));
        void'(send(p, make_tlp(p, completion_key(i % 2 ? 8'h05 : 8'h77), CLS_CPL, 1'b1, len, rng.chance(50))));
      end
    end
    wait_until_sent(2000, "credit fill");
    cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p].fc_hdr[CLS_P] != 0 || ports[p].fc_data[CLS_P] != 0 || ports[p].fc_hdr[CLS_NP] != 0
          || ports[p].fc_data[CLS_NP] != 0 || ports[p].fc_hdr[CLS_CPL] != 0)
        fail($sformatf("bench error: credits not filled exactly: %s", ports[p].status()));
      if (ports[p].held(CLS_P) != P_HDR_CREDITS || ports[p].held(CLS_NP) != NP_HDR_CREDITS
          || ports[p].held(CLS_CPL) != CPL_HDR_CREDITS)
        fail($sformatf("port %0d: TLPs left without egress credits", p));
    end
    set_grants(CLS_CPL, 1);
    cycles(200);
    set_grants(CLS_P, 1);
    cycles(200);
    set_grants(CLS_NP, 1);
    wait_idle(2000, "credit fill");
  endtask

  // random traffic, ready and credit patterns
  task automatic test_random();
    int descriptor;

    startup();
    setup_translation();
    for (int p = 0; p < PORTS; p++) begin
      ports[p].ready_percent = rng.range(50, 100);
      ports[p].gap_percent = rng.range(0, 40);
      ports[p].beat_gap_percent = rng.range(0, 10);
      ports[p].header_spacing = rng.range(0, 3);
      for (int c = 0; c < 3; c++)
        ports[p].grant_mode[c] = rng.chance(30) ? 2 : 1;
      for (int i = 0; i < 350; i++)
        void'(send(p, random_tlp(p, 15, 8, 12)));
    end
    cycles(300);
    write_ctrl(1'b0);
    descriptor = rng.below(4);
    write_desc(DESC_FUNC[descriptor], DESC_WINDOW[descriptor], random_desc());
    cycles(300);
    write_ctrl(1'b1);
    descriptor = rng.below(3);
    write_map(256 + CPL_FUNC[descriptor], rng.next());
    wait_idle(8000, "random traffic");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":   test_workload();
      "latency":    test_latency();
      "ordering":   test_ordering();
      "credits":    test_credits();
      "fill_race":  test_fill_race();
      "walks":      test_walks();
      "rewrite":    test_rewrite();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "headers":    test_headers();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", name));
    endcase
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", cycle_limit));
    rng = new(64'(seed));
    cfg = new();
    pairs = new();
    for (int p = 0; p < PORTS; p++)
      ports[p] = new(p, cfg, 64'(seed) * 64'd1000003 + 64'd17, pairs);
    if ($test$plusargs("trace"))
      for (int p = 0; p < PORTS; p++)
        ports[p].trace = 1'b1;
    if ($test$plusargs("ido_bypass"))
      for (int p = 0; p < PORTS; p++)
        ports[p].ido_bypass = 1'b1;
    models_ready = 1'b1;
    note($sformatf("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns));
    run_test(test_name);
  end

endmodule
