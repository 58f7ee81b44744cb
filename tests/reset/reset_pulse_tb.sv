`timescale 1ns/1ps

module reset_pulse_tb;

  import ntb_pkg::*;

  typedef logic [255:0] beat_t;

  localparam int  PORTS = 4;
  localparam real PERIOD_NS = 0.8888;

  // A partition's registers run from the fourth clk edge after rst_n rises at the top, so the ports are closed
  // up to that edge, and the crossbar waits for the eighth before it grants its initial credits.
  localparam int CLOSED_AFTER_RISE = 4;
  localparam int GRANT_AFTER_RISE = 8;
  localparam int GRANT_CYCLES = 16;
  localparam int RECORD_AFTER_RISE = 48;

  // translation of each port's key
  localparam logic [7:0]  FUNC [PORTS]    = '{8'h41, 8'h52, 8'h63, 8'h74};
  localparam logic [2:0]  WINDOW [PORTS]  = '{3'd1, 3'd2, 3'd5, 3'd7};
  localparam logic [10:0] PAGE [PORTS]    = '{11'h011, 11'h1A2, 11'h3F3, 11'h7FF};
  localparam logic [63:0] BASE [PORTS]    = '{64'h0000_0A10_0020_0000, 64'h0000_1B20_0740_0000,
                                              64'h0003_3C30_0FE0_0000, 64'hFFFF_FFFF_FFE0_0000};
  localparam logic [15:0] MAP_RID [PORTS] = '{16'h1100, 16'h2201, 16'h3302, 16'h4403};

  // clocks and resets
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.301;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // both resets fall just after time zero, so that their synchronizers see an edge
  initial begin
    #0.001;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
  end

  // port signals
  logic         ing_valid [PORTS];
  logic         ing_ready [PORTS];
  logic         ing_sop [PORTS];
  beat_t        ing_data [PORTS];
  logic         ing_fc_valid [PORTS];
  logic [1:0]   ing_fc_cls [PORTS];
  logic [4:0]   ing_fc_data [PORTS];
  logic         egr_valid [PORTS];
  logic         egr_ready [PORTS];
  logic         egr_sop [PORTS];
  logic         egr_eop [PORTS];
  beat_t        egr_data [PORTS];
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
  logic [15:0]  scan_out;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // edges since rst_n last fell and since it last rose
  int  fall_edges = 0;
  int  rise_edges = 0;
  bit  armed = 1'b0;
  bit  closed;

  // results
  int errors = 0;

  function automatic void check_fail(string reason);
    $display("BENCH FAIL %0t ps: %s", $time, reason);
    errors++;
  endfunction

  task automatic finish_bench();
    if (armed)
      report_case();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
      $fatal(1, "reset pulse bench failed");
    end
  endtask

  initial begin
    #60000;
    check_fail("time-out of the whole run");
    finish_bench();
  end

  always @(negedge rst_n) begin
    fall_edges = 0;
    rise_edges = 0;
  end

  // transaction layers, reset by the core pin with the design
  beat_t tx_data [PORTS][$];
  bit    tx_sop [PORTS][$];
  bit    offering [PORTS];
  bit    taken [PORTS];
  int    hdr_credits [PORTS];
  int    data_credits [PORTS];

  function automatic int data_credits_of(beat_t header);
    return header[H_DATA] ? (int'(header[H_LEN_LO +: LEN_W]) + 3) / 4 : 0;
  endfunction

  always @(negedge clk or negedge rst_n) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        tx_data[p].delete();
        tx_sop[p].delete();
        offering[p] = 1'b0;
        taken[p] = 1'b0;
        hdr_credits[p] = P_HDR_CREDITS;
        data_credits[p] = P_DATA_CREDITS;
      end else begin
        if (taken[p]) begin
          void'(tx_data[p].pop_front());
          void'(tx_sop[p].pop_front());
          offering[p] = 1'b0;
          taken[p] = 1'b0;
        end
        if (!offering[p] && tx_data[p].size() != 0) begin
          if (!tx_sop[p][0]) begin
            offering[p] = 1'b1;
          end else if (hdr_credits[p] >= 1 && data_credits[p] >= data_credits_of(tx_data[p][0])) begin
            hdr_credits[p]--;
            data_credits[p] -= data_credits_of(tx_data[p][0]);
            offering[p] = 1'b1;
          end
        end
      end
      ing_valid[p] = offering[p];
      ing_sop[p] = offering[p] ? tx_sop[p][0] : 1'b0;
      ing_data[p] = offering[p] ? tx_data[p][0] : '0;
    end
  end

  // crossbar: always ready, initial credits granted after every reset
  always @(negedge clk or negedge rst_n)
    for (int p = 0; p < PORTS; p++) begin
      egr_ready[p] = 1'b1;
      if (rst_n && rise_edges >= GRANT_AFTER_RISE && rise_edges < GRANT_AFTER_RISE + GRANT_CYCLES) begin
        crd_hdr[p] = 3'b111;
        crd_data[p] = {3{8'd255}};
      end else begin
        crd_hdr[p] = '0;
        crd_data[p] = '0;
      end
    end

  // posted writes on each port's key
  int next_serial = 1;

  function automatic void send_write(int port, int len_dw);
    beat_t header;
    int    serial;
    serial = next_serial;
    next_serial++;
    header = '0;
    header[H_CLS_LO +: 2] = CLS_P;
    header[H_DATA] = 1'b1;
    header[H_LEN_LO +: LEN_W] = 7'(len_dw);
    header[H_FUNC_LO +: 8] = FUNC[port];
    header[H_BUS_LO +: 8] = 8'h0B;
    header[H_TAG_LO +: 8] = 8'(serial);
    header[H_ADDR_LO +: 64] = {29'd0, WINDOW[port], PAGE[port], 21'(serial * 64)};
    header[255:128] = {32'(serial), 32'hC0DE_0000 | 32'(port), 64'h5A5A_0F0F_A5A5_F0F0};
    tx_data[port].push_back(header);
    tx_sop[port].push_back(1'b1);
    for (int b = 0; b < (len_dw + 7) / 8; b++) begin
      tx_data[port].push_back({32'(serial), 32'(b), {3{64'hD00D_0000_0000_0000 | 64'(port << 8 | b)}}});
      tx_sop[port].push_back(1'b0);
    end
  endfunction

  function automatic beat_t translated(int port, beat_t header);
    beat_t out;
    out = header;
    out[H_PAGE_LO +: TR_PAGE_W] = BASE[port][63:21] + TR_PAGE_W'(header[H_PAGE_LO +: PAGE_W]);
    out[H_RID_LO +: RID_W] = MAP_RID[port];
    return out;
  endfunction

  // scoreboard: the beats and credits that the port owes, dropped with every reset
  beat_t expect_beat [PORTS][$];
  bit    expect_sop [PORTS][$];
  bit    expect_eop [PORTS][$];
  int    owed_credits [PORTS][$];
  int    ingress_left [PORTS];
  int    egress_credits [PORTS];
  bit    left_serial [int];
  int    take_edge [int];

  always @(negedge rst_n)
    for (int p = 0; p < PORTS; p++) begin
      expect_beat[p].delete();
      expect_sop[p].delete();
      expect_eop[p].delete();
      owed_credits[p].delete();
      ingress_left[p] = 0;
    end

  // edge record of one case
  string case_name = "";
  int    record_fall [$];
  int    record_rise [$];
  bit [3:0] record_ready [$];
  bit [3:0] record_egress [$];
  bit [3:0] record_credit [$];

  always @(posedge clk) begin
    fall_edges++;
    if (rst_n)
      rise_edges++;
    closed = armed && (!rst_n || rise_edges <= CLOSED_AFTER_RISE);

    if (armed && (rise_edges <= RECORD_AFTER_RISE)) begin
      bit [3:0] ready;
      bit [3:0] egress;
      bit [3:0] credit;
      for (int p = 0; p < PORTS; p++) begin
        ready[p] = ing_ready[p] !== 1'b0;
        egress[p] = egr_valid[p] !== 1'b0;
        credit[p] = ing_fc_valid[p] !== 1'b0;
      end
      record_fall.push_back(fall_edges);
      record_rise.push_back(rise_edges);
      record_ready.push_back(ready);
      record_egress.push_back(egress);
      record_credit.push_back(credit);
    end

    for (int p = 0; p < PORTS; p++) begin
      if (closed) begin
        if (ing_ready[p] !== 1'b0)
          check_fail($sformatf("%s: ing%0d_ready is %b in reset at %s", case_name, p, ing_ready[p], edge_name()));
        if (ing_valid[p] && ing_ready[p] !== 1'b0)
          check_fail($sformatf("%s: port %0d took a beat in reset at %s", case_name, p, edge_name()));
        if (egr_valid[p] !== 1'b0)
          check_fail($sformatf("%s: egr%0d_valid is %b in reset at %s", case_name, p, egr_valid[p], edge_name()));
        if (ing_fc_valid[p] !== 1'b0)
          check_fail($sformatf("%s: ing%0d_fc_valid is %b in reset at %s", case_name, p, ing_fc_valid[p],
                               edge_name()));
        if (ing_valid[p] && ing_ready[p] === 1'b1)
          taken[p] = 1'b1;
        continue;
      end
      if (!rst_n)
        continue;

      // credits returned
      if (ing_fc_valid[p] === 1'b1) begin
        if (owed_credits[p].size() == 0)
          check_fail($sformatf("port %0d returned a credit that no TLP since the reset owes", p));
        else if (ing_fc_cls[p] !== CLS_P || int'(ing_fc_data[p]) != owed_credits[p][0])
          check_fail($sformatf("port %0d returned class %0d with %0d data credits, expected posted with %0d", p,
                               ing_fc_cls[p], ing_fc_data[p], owed_credits[p][0]));
        if (owed_credits[p].size() != 0)
          void'(owed_credits[p].pop_front());
        hdr_credits[p]++;
        data_credits[p] += int'(ing_fc_data[p]);
      end

      // egress beats
      if (egr_valid[p] === 1'b1 && egr_ready[p]) begin
        if (expect_beat[p].size() == 0) begin
          check_fail($sformatf("port %0d offered a beat that no TLP since the reset carries (sop %b, data %h)", p,
                               egr_sop[p], egr_data[p]));
        end else begin
          if (egr_data[p] !== expect_beat[p][0] || egr_sop[p] !== expect_sop[p][0] || egr_eop[p] !== expect_eop[p][0])
            check_fail($sformatf("port %0d egress beat sop %b eop %b %h, expected sop %b eop %b %h", p, egr_sop[p],
                                 egr_eop[p], egr_data[p], expect_sop[p][0], expect_eop[p][0], expect_beat[p][0]));
          void'(expect_beat[p].pop_front());
          void'(expect_sop[p].pop_front());
          void'(expect_eop[p].pop_front());
        end
        if (egr_sop[p]) begin
          egress_credits[p] = data_credits_of(egr_data[p]);
          left_serial[int'(egr_data[p][224 +: 32])] = 1'b1;
        end
        if (egr_eop[p])
          owed_credits[p].push_back(egress_credits[p]);
      end

      // ingress beats
      if (ing_valid[p] && ing_ready[p] === 1'b1) begin
        taken[p] = 1'b1;
        if (ing_sop[p]) begin
          if (ingress_left[p] != 0)
            check_fail($sformatf("port %0d took a header with %0d data beats of the last TLP still due", p,
                                 ingress_left[p]));
          ingress_left[p] = ing_data[p][H_DATA] ? (int'(ing_data[p][H_LEN_LO +: LEN_W]) + 7) / 8 : 0;
          take_edge[int'(ing_data[p][224 +: 32])] = rise_edges;
          expect_beat[p].push_back(translated(p, ing_data[p]));
        end else begin
          if (ingress_left[p] == 0)
            check_fail($sformatf("port %0d took a data beat outside a TLP", p));
          ingress_left[p]--;
          expect_beat[p].push_back(ing_data[p]);
        end
        expect_sop[p].push_back(ing_sop[p]);
        expect_eop[p].push_back(ingress_left[p] <= 0);
      end
    end
  end

  function automatic string edge_name();
    if (rise_edges == 0)
      return $sformatf("fall edge %0d", fall_edges);
    return $sformatf("fall edge %0d, rise edge %0d", fall_edges, rise_edges);
  endfunction

  function automatic string record_label(int i);
    if (record_rise[i] == 0)
      return $sformatf("f%0d", record_fall[i]);
    return $sformatf("f%0d/r%0d", record_fall[i], record_rise[i]);
  endfunction

  // runs of one signal over the recorded edges, as "low f1..f3/r3 high f4/r4..f51/r48"
  function automatic string signal_runs(int port, int which);
    string text;
    string signal;
    bit    value;
    bit    previous;
    int    first;
    case (which)
      0: signal = $sformatf("ing%0d_ready", port);
      1: signal = $sformatf("egr%0d_valid", port);
      default: signal = $sformatf("ing%0d_fc_valid", port);
    endcase
    text = {case_name, ": ", signal};
    first = 0;
    previous = 1'b0;
    for (int i = 0; i <= record_fall.size() && record_fall.size() != 0; i++) begin
      if (i < record_fall.size())
        case (which)
          0: value = record_ready[i][port];
          1: value = record_egress[i][port];
          default: value = record_credit[i][port];
        endcase
      if (i == record_fall.size() || (i > 0 && value != previous)) begin
        text = {text, $sformatf(" %s %s", previous ? "high" : "low", record_label(first))};
        if (i - 1 > first)
          text = {text, $sformatf("..%s", record_label(i - 1))};
        first = i;
      end
      previous = value;
    end
    return text;
  endfunction

  function automatic void report_case();
    for (int p = 0; p < PORTS; p++) begin
      for (int which = 0; which < 3; which++)
        $display("%s", signal_runs(p, which));
    end
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < record_fall.size(); i++)
        if (record_rise[i] > 0 && record_ready[i][p]) begin
          $display("%s: ing%0d_ready first high after the rise at rise edge %0d", case_name, p, record_rise[i]);
          break;
        end
  endfunction

  function automatic void start_record(string name);
    case_name = name;
    record_fall.delete();
    record_rise.delete();
    record_ready.delete();
    record_egress.delete();
    record_credit.delete();
    armed = 1'b1;
  endfunction

  // APB
  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    int waited;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
      if (waited > 400) begin
        check_fail($sformatf("time-out of the APB write to 0x%03h", addr));
        finish_bench();
      end
    end while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0)
      check_fail($sformatf("APB write to 0x%03h completed with an error", addr));
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic setup_translation();
    logic [127:0] descriptor;
    for (int p = 0; p < PORTS; p++) begin
      descriptor = {64'h0123_4567_89AB_CDEF, BASE[p]};
      for (int i = 0; i < 4; i++)
        apb_write(12'h010 + 12'(4 * i), descriptor[32 * i +: 32]);
      apb_write(12'h020, {1'b1, 20'd0, WINDOW[p], FUNC[p]});
      apb_write(12'h800 + 12'(4 * FUNC[p]), {16'hBEEF, MAP_RID[p]});
    end
  endtask

  // Waits until every port has sent its TLPs, emptied and returned every credit. A time-out fails but lets the
  // run go on, so that the next reset is still tested.
  task automatic drain(string what, int limit = 600);
    bit busy;
    for (int waited = 0; waited <= limit; waited++) begin
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (tx_data[p].size() != 0 || expect_beat[p].size() != 0 || owed_credits[p].size() != 0 ||
            hdr_credits[p] != P_HDR_CREDITS || data_credits[p] != P_DATA_CREDITS)
          busy = 1'b1;
      if (!busy)
        return;
      @(negedge clk);
    end
    for (int p = 0; p < PORTS; p++)
      $display("  port %0d: %0d beats to send, %0d beats and %0d credits owed, %0d/%0d credits held", p,
               tx_data[p].size(), expect_beat[p].size(), owed_credits[p].size(), hdr_credits[p], data_credits[p]);
    check_fail($sformatf("time-out: %s did not drain within %0d cycles", what, limit));
  endtask

  task automatic expect_left(int first_serial, int last_serial, string what);
    for (int serial = first_serial; serial <= last_serial; serial++)
      if (!left_serial.exists(serial))
        check_fail($sformatf("%s: write %0d never left on egress", what, serial));
      else if (take_edge.exists(serial))
        $display("%s: write %0d header taken at rise edge %0d", what, serial, take_edge[serial]);
  endtask

  // after a reset, one write offered on every port from the first edge, then steady traffic
  task automatic after_reset(string what);
    int first;
    first = next_serial;
    for (int p = 0; p < PORTS; p++)
      send_write(p, 8);
    drain(what);
    report_case();
    armed = 1'b0;
    expect_left(first, next_serial - 1, what);

    first = next_serial;
    for (int p = 0; p < PORTS; p++) begin
      send_write(p, 64);
      send_write(p, 1);
    end
    drain({what, ", traffic after"});
    expect_left(first, next_serial - 1, {what, ", traffic after"});
    repeat (50) @(negedge clk);
    drain({what, ", quiet"}, 0);
  endtask

  // A reset that falls between two edges, with TLPs in flight on ingress and egress and a credit owed, and
  // stays low across the given number of edges.
  task automatic in_traffic(string what, int edges_low);
    int waited;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 6; i++)
        send_write(p, 8 * (i % 4) + 29);
    waited = 0;
    forever begin
      @(posedge clk);
      #0.5;
      if (ing_valid[0] && !ing_sop[0] && owed_credits[0].size() != 0 && egr_valid[0] === 1'b1 &&
          egr_eop[0] === 1'b0)
        break;
      waited++;
      if (waited > 200) begin
        check_fail($sformatf("%s: port 0 never had traffic in flight on both sides with a credit owed", what));
        finish_bench();
      end
    end
    start_record(what);
    rst_n = 1'b0;
    repeat (edges_low) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    after_reset(what);
  endtask

  initial begin
    int waited;

    // start-up and translation
    repeat (16) @(negedge clk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (GRANT_AFTER_RISE + GRANT_CYCLES) @(negedge clk);
    setup_translation();

    // keys cached on every port
    for (int p = 0; p < PORTS; p++)
      send_write(p, 8);
    drain("warm-up");

    // Short pulse: it falls 0.3 ns after edge 0 and rises before edge 1. At edge 0 the ingress of port 0 is
    // idle, a long TLP has just left on egress with its credit still owed, and the next one is leaving.
    for (int p = 0; p < PORTS; p++) begin
      send_write(p, 64);
      send_write(p, 1);
    end
    waited = 0;
    forever begin
      @(posedge clk);
      #0.3;
      if (ing_ready[0] === 1'b1 && !ing_valid[0] && tx_data[0].size() == 0 && owed_credits[0].size() != 0 &&
          egr_valid[0] === 1'b1 && egr_eop[0] === 1'b0)
        break;
      waited++;
      if (waited > 200) begin
        check_fail("short pulse: port 0 never had idle ingress, a credit owed and a TLP leaving on egress");
        finish_bench();
      end
    end
    start_record("short pulse");
    rst_n = 1'b0;
    #0.14;
    rst_n = 1'b1;
    after_reset("short pulse");

    in_traffic("one-edge pulse", 1);
    in_traffic("long reset", 6);

    finish_bench();
  end

endmodule
