`timescale 1ns/1ps

module reset_tb;

  localparam realtime CLK_HALF = 0.4444;
  localparam realtime APB_HALF = 5.0;

  // first sample after reset assertion, in rising edges of the domain's clock
  localparam int CORE_SETTLE = 4;
  localparam int APB_SETTLE = 3;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;

  always #(CLK_HALF) clk = !clk;

  // APB clock starts out of phase with the core clock
  initial begin
    #1.7;
    forever #(APB_HALF) apb_pclk = !apb_pclk;
  end

  int unknown[string];
  realtime first_unknown[string];
  bit listed[string];
  string checked[$];
  int core_samples;
  int core_released;
  int apb_samples;
  int apb_released;
  realtime core_start;
  realtime apb_start;

  function automatic void known(string name, logic [255:0] value);
    if (!listed.exists(name)) begin
      listed[name] = 1'b1;
      checked.push_back(name);
    end
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  // Valid, ready and credit inputs are idle and the configuration input is set. Data,
  // their qualifiers and scan_in are left unknown, which valid low allows.
`ifdef CLUSTER
  logic [3:0]         ing_ready;
  logic [3:0]         ing_fc_valid;
  logic [3:0][1:0]    ing_fc_cls;
  logic [3:0][4:0]    ing_fc_data;
  logic [3:0]         egr_valid;
  logic [3:0]         egr_sop;
  logic [3:0]         egr_eop;
  logic [3:0][255:0]  egr_data;
  logic [31:0]        apb_prdata;
  logic               apb_pready;
  logic               apb_pslverr;
  logic [15:0]        scan_out;

  ntb_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .ing0_valid    (1'b0),
    .ing0_ready    (ing_ready[0]),
    .ing0_sop      (1'bx),
    .ing0_data     ({256{1'bx}}),
    .ing0_fc_valid (ing_fc_valid[0]),
    .ing0_fc_cls   (ing_fc_cls[0]),
    .ing0_fc_data  (ing_fc_data[0]),
    .egr0_valid    (egr_valid[0]),
    .egr0_ready    (1'b0),
    .egr0_sop      (egr_sop[0]),
    .egr0_eop      (egr_eop[0]),
    .egr0_data     (egr_data[0]),
    .crd0_hdr      ('0),
    .crd0_data     ('0),
    .ing1_valid    (1'b0),
    .ing1_ready    (ing_ready[1]),
    .ing1_sop      (1'bx),
    .ing1_data     ({256{1'bx}}),
    .ing1_fc_valid (ing_fc_valid[1]),
    .ing1_fc_cls   (ing_fc_cls[1]),
    .ing1_fc_data  (ing_fc_data[1]),
    .egr1_valid    (egr_valid[1]),
    .egr1_ready    (1'b0),
    .egr1_sop      (egr_sop[1]),
    .egr1_eop      (egr_eop[1]),
    .egr1_data     (egr_data[1]),
    .crd1_hdr      ('0),
    .crd1_data     ('0),
    .ing2_valid    (1'b0),
    .ing2_ready    (ing_ready[2]),
    .ing2_sop      (1'bx),
    .ing2_data     ({256{1'bx}}),
    .ing2_fc_valid (ing_fc_valid[2]),
    .ing2_fc_cls   (ing_fc_cls[2]),
    .ing2_fc_data  (ing_fc_data[2]),
    .egr2_valid    (egr_valid[2]),
    .egr2_ready    (1'b0),
    .egr2_sop      (egr_sop[2]),
    .egr2_eop      (egr_eop[2]),
    .egr2_data     (egr_data[2]),
    .crd2_hdr      ('0),
    .crd2_data     ('0),
    .ing3_valid    (1'b0),
    .ing3_ready    (ing_ready[3]),
    .ing3_sop      (1'bx),
    .ing3_data     ({256{1'bx}}),
    .ing3_fc_valid (ing_fc_valid[3]),
    .ing3_fc_cls   (ing_fc_cls[3]),
    .ing3_fc_data  (ing_fc_data[3]),
    .egr3_valid    (egr_valid[3]),
    .egr3_ready    (1'b0),
    .egr3_sop      (egr_sop[3]),
    .egr3_eop      (egr_eop[3]),
    .egr3_data     (egr_data[3]),
    .crd3_hdr      ('0),
    .crd3_data     ('0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'bx),
    .apb_paddr     ('x),
    .apb_pwdata    ('x),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out)
  );

  function automatic void check_core();
    for (int p = 0; p < 4; p++) begin
      known($sformatf("ing%0d_ready", p), ing_ready[p]);
      known($sformatf("ing%0d_fc_valid", p), ing_fc_valid[p]);
      known($sformatf("egr%0d_valid", p), egr_valid[p]);
      known($sformatf("ing%0d_fc_cls", p), ing_fc_cls[p]);
      known($sformatf("ing%0d_fc_data", p), ing_fc_data[p]);
      known($sformatf("egr%0d_sop", p), egr_sop[p]);
      known($sformatf("egr%0d_eop", p), egr_eop[p]);
      known($sformatf("egr%0d_data", p), egr_data[p]);
    end
  endfunction

  function automatic void check_apb();
    known("apb_pready", apb_pready);
    known("apb_pslverr", apb_pslverr);
    known("apb_prdata", apb_prdata);
  endfunction
`else
  logic         ing_ready;
  logic         ing_fc_valid;
  logic [1:0]   ing_fc_cls;
  logic [4:0]   ing_fc_data;
  logic         egr_valid;
  logic         egr_sop;
  logic         egr_eop;
  logic [255:0] egr_data;
  logic         mreq_valid;
  logic         mreq_kind;
  logic [7:0]   mreq_func;
  logic [2:0]   mreq_window;
  logic [10:0]  mreq_page;
  logic [4:0]   mreq_entry;
  logic [7:0]   scan_out;

  // rst_n of the partition is synchronous to clk
  ntb_port dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_valid     (1'b0),
    .ing_ready     (ing_ready),
    .ing_sop       (1'bx),
    .ing_data      ({256{1'bx}}),
    .ing_fc_valid  (ing_fc_valid),
    .ing_fc_cls    (ing_fc_cls),
    .ing_fc_data   (ing_fc_data),
    .egr_valid     (egr_valid),
    .egr_ready     (1'b0),
    .egr_sop       (egr_sop),
    .egr_eop       (egr_eop),
    .egr_data      (egr_data),
    .crd_hdr       ('0),
    .crd_data      ('0),
    .mreq_valid    (mreq_valid),
    .mreq_kind     (mreq_kind),
    .mreq_func     (mreq_func),
    .mreq_window   (mreq_window),
    .mreq_page     (mreq_page),
    .mreq_entry    (mreq_entry),
    .mreq_credit   (1'b0),
    .mfill_valid   (1'b0),
    .mfill_inval   (1'bx),
    .mfill_entry   ('x),
    .mfill_kind    (1'bx),
    .mfill_func    ('x),
    .mfill_window  ('x),
    .mfill_all     (1'bx),
    .mfill_page    ('x),
    .mfill_rid     ('x),
    .cfg_ro_enable (1'b1),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out)
  );

  function automatic void check_core();
    known("ing_ready", ing_ready);
    known("ing_fc_valid", ing_fc_valid);
    known("egr_valid", egr_valid);
    known("mreq_valid", mreq_valid);
    known("ing_fc_cls", ing_fc_cls);
    known("ing_fc_data", ing_fc_data);
    known("egr_sop", egr_sop);
    known("egr_eop", egr_eop);
    known("egr_data", egr_data);
    known("mreq_kind", mreq_kind);
    known("mreq_func", mreq_func);
    known("mreq_window", mreq_window);
    known("mreq_page", mreq_page);
    known("mreq_entry", mreq_entry);
  endfunction

  function automatic void check_apb();
  endfunction
`endif

  // both resets asserted before the first clock edge, off any edge, and released apart
  initial begin
    #0.2;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #60;
    rst_n = 1'b1;
    #4.6;
    apb_presetn = 1'b1;
    #80;
    report();
    $finish;
  end

  // outputs are sampled on falling edges, once each domain's reset has taken effect
  int core_edges;
  int apb_edges;

  always @(posedge clk)
    if (!rst_n || core_edges > 0)
      core_edges++;

  always @(posedge apb_pclk)
    if (!apb_presetn || apb_edges > 0)
      apb_edges++;

  always @(negedge clk)
    if (core_edges >= CORE_SETTLE) begin
      if (core_samples == 0)
        core_start = $realtime;
      check_core();
      core_samples++;
      core_released += rst_n;
    end

`ifdef CLUSTER
  always @(negedge apb_pclk)
    if (apb_edges >= APB_SETTLE) begin
      if (apb_samples == 0)
        apb_start = $realtime;
      check_apb();
      apb_samples++;
      apb_released += apb_presetn;
    end
`endif

  function automatic void report();
    $display("reset check: %0d core samples from %.3f ns, %0d of them after rst_n rose", core_samples,
             core_start, core_released);
`ifdef CLUSTER
    $display("reset check: %0d APB samples from %.3f ns, %0d of them after apb_presetn rose", apb_samples,
             apb_start, apb_released);
`endif
    foreach (checked[i])
      if (unknown.exists(checked[i]))
        $display("reset check: %s unknown in %0d samples, first at %.3f ns", checked[i],
                 unknown[checked[i]], first_unknown[checked[i]]);
      else
        $display("reset check: %s known", checked[i]);
`ifdef CLUSTER
    if (apb_released == 0)
      unknown["no APB sample"] = 1;
`endif
    if (core_released == 0 || unknown.num() > 0)
      $display("RESET CHECK FAIL");
    else
      $display("RESET CHECK PASS");
  endfunction

endmodule
