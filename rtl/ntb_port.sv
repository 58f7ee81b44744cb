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

endmodule
