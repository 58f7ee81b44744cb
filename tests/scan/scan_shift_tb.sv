`timescale 1ns/1ps

module scan_shift_tb;

`ifdef CLUSTER
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 8;
`endif

  logic              clk = 1'b0;
  logic              apb_pclk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // shift mode at 100 MHz with both resets held, since shifting must not
  // depend on reset (every flop but the synchronizers resets through D)
  always #5 clk = !clk;
  always #5 apb_pclk = !apb_pclk;

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

`ifdef CLUSTER
  ntb_cluster dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (1'b0),
    .ing0_valid    (1'b0),
    .ing0_sop      (1'b0),
    .ing0_data     ('0),
    .egr0_ready    (1'b0),
    .crd0_hdr      ('0),
    .crd0_data     ('0),
    .ing1_valid    (1'b0),
    .ing1_sop      (1'b0),
    .ing1_data     ('0),
    .egr1_ready    (1'b0),
    .crd1_hdr      ('0),
    .crd1_data     ('0),
    .ing2_valid    (1'b0),
    .ing2_sop      (1'b0),
    .ing2_data     ('0),
    .egr2_ready    (1'b0),
    .crd2_hdr      ('0),
    .crd2_data     ('0),
    .ing3_valid    (1'b0),
    .ing3_sop      (1'b0),
    .ing3_data     ('0),
    .egr3_ready    (1'b0),
    .crd3_hdr      ('0),
    .crd3_data     ('0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  ntb_port dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .ing_valid     (1'b0),
    .ing_sop       (1'b0),
    .ing_data      ('0),
    .egr_ready     (1'b0),
    .crd_hdr       ('0),
    .crd_data      ('0),
    .mreq_credit   (1'b0),
    .mfill_valid   (1'b0),
    .mfill_inval   (1'b0),
    .mfill_entry   ('0),
    .mfill_kind    (1'b0),
    .mfill_func    ('0),
    .mfill_window  ('0),
    .mfill_all     (1'b0),
    .mfill_page    ('0),
    .mfill_rid     ('0),
    .cfg_ro_enable (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

endmodule
