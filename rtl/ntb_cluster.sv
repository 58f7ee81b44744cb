module ntb_cluster
  import ntb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,

  // ports 0 to 3
  input  logic         ing0_valid,
  output logic         ing0_ready,
  input  logic         ing0_sop,
  input  logic [255:0] ing0_data,
  output logic         ing0_fc_valid,
  output logic [1:0]   ing0_fc_cls,
  output logic [4:0]   ing0_fc_data,
  output logic         egr0_valid,
  input  logic         egr0_ready,
  output logic         egr0_sop,
  output logic         egr0_eop,
  output logic [255:0] egr0_data,
  input  logic [2:0]   crd0_hdr,
  input  logic [23:0]  crd0_data,

  input  logic         ing1_valid,
  output logic         ing1_ready,
  input  logic         ing1_sop,
  input  logic [255:0] ing1_data,
  output logic         ing1_fc_valid,
  output logic [1:0]   ing1_fc_cls,
  output logic [4:0]   ing1_fc_data,
  output logic         egr1_valid,
  input  logic         egr1_ready,
  output logic         egr1_sop,
  output logic         egr1_eop,
  output logic [255:0] egr1_data,
  input  logic [2:0]   crd1_hdr,
  input  logic [23:0]  crd1_data,

  input  logic         ing2_valid,
  output logic         ing2_ready,
  input  logic         ing2_sop,
  input  logic [255:0] ing2_data,
  output logic         ing2_fc_valid,
  output logic [1:0]   ing2_fc_cls,
  output logic [4:0]   ing2_fc_data,
  output logic         egr2_valid,
  input  logic         egr2_ready,
  output logic         egr2_sop,
  output logic         egr2_eop,
  output logic [255:0] egr2_data,
  input  logic [2:0]   crd2_hdr,
  input  logic [23:0]  crd2_data,

  input  logic         ing3_valid,
  output logic         ing3_ready,
  input  logic         ing3_sop,
  input  logic [255:0] ing3_data,
  output logic         ing3_fc_valid,
  output logic [1:0]   ing3_fc_cls,
  output logic [4:0]   ing3_fc_data,
  output logic         egr3_valid,
  input  logic         egr3_ready,
  output logic         egr3_sop,
  output logic         egr3_eop,
  output logic [255:0] egr3_data,
  input  logic [2:0]   crd3_hdr,
  input  logic [23:0]  crd3_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic                         core_rst_sync_n;
  logic                         apb_rst_n;
  logic [3:0]                   port_rst_n;
  logic                         walker_rst_n;

  ntb_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  ntb_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // one flop per partition and one for the walker, so that all leave reset in the same cycle
  always_ff @(posedge clk) begin
    port_rst_n <= {4{core_rst_sync_n}};
    walker_rst_n <= core_rst_sync_n;
  end

  // A partition's registers clear only on its synchronous reset, which follows the pin by two edges. Its
  // handshake outputs are closed at the ports from the moment the pin falls, by an asynchronously asserted
  // synchronizer output, until the partition has left reset: no beat is taken, offered or credited meanwhile,
  // whatever the width of the pulse. What a partition takes at the first edge, before its own reset, that reset clears.
  // ing_ready and ing_fc_valid leave at the south edge, beside the core synchronizer, and are gated by it and the
  // partition's reset flop. egr_valid leaves at the north edge: each port has there a synchronizer of its own and a
  // copy of the reset flop, which release at the same edges as the core synchronizer and the partition's reset.
  logic [3:0] ing_open;
  logic [3:0] egr_open;
  logic [3:0] egr_sync_n;
  logic [3:0] egr_rst_n;
  logic [3:0] port_ing_ready;
  logic [3:0] port_ing_fc_valid;
  logic [3:0] port_egr_valid;

  ntb_reset_sync u_egr0_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (egr_sync_n[0])
  );

  ntb_reset_sync u_egr1_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (egr_sync_n[1])
  );

  ntb_reset_sync u_egr2_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (egr_sync_n[2])
  );

  ntb_reset_sync u_egr3_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (egr_sync_n[3])
  );

  always_ff @(posedge clk) begin
    egr_rst_n <= egr_sync_n;
  end

  assign ing_open = port_rst_n & {4{core_rst_sync_n}};
  assign egr_open = egr_rst_n & egr_sync_n;

  assign {ing3_ready, ing2_ready, ing1_ready, ing0_ready} = port_ing_ready & ing_open;
  assign {ing3_fc_valid, ing2_fc_valid, ing1_fc_valid, ing0_fc_valid} = port_ing_fc_valid & ing_open;
  assign {egr3_valid, egr2_valid, egr1_valid, egr0_valid} = port_egr_valid & egr_open;

  // partition side of the channels
  logic [3:0]                   port_mreq_valid;
  logic [3:0]                   port_mreq_kind;
  logic [3:0][FUNC_W-1:0]       port_mreq_func;
  logic [3:0][WIN_W-1:0]        port_mreq_window;
  logic [3:0][PAGE_W-1:0]       port_mreq_page;
  logic [3:0][ENTRY_W-1:0]      port_mreq_entry;
  logic [3:0]                   port_mreq_credit;
  logic [3:0]                   port_mfill_valid;
  logic [3:0]                   port_mfill_inval;
  logic [3:0][ENTRY_W-1:0]      port_mfill_entry;
  logic [3:0]                   port_mfill_kind;
  logic [3:0][FUNC_W-1:0]       port_mfill_func;
  logic [3:0][WIN_W-1:0]        port_mfill_window;
  logic [3:0]                   port_mfill_all;
  logic [3:0][TR_PAGE_W-1:0]    port_mfill_page;
  logic [3:0][RID_W-1:0]        port_mfill_rid;
  logic [3:0]                   port_cfg_ro_enable;

  // walker side of the channels
  logic [3:0]                   walk_mreq_valid;
  logic [3:0]                   walk_mreq_kind;
  logic [3:0][FUNC_W-1:0]       walk_mreq_func;
  logic [3:0][WIN_W-1:0]        walk_mreq_window;
  logic [3:0][PAGE_W-1:0]       walk_mreq_page;
  logic [3:0][ENTRY_W-1:0]      walk_mreq_entry;
  logic [3:0]                   walk_mreq_credit;
  logic [3:0]                   fill_valid;
  logic                         fill_inval;
  logic [ENTRY_W-1:0]           fill_entry;
  logic                         fill_kind;
  logic [FUNC_W-1:0]            fill_func;
  logic [WIN_W-1:0]             fill_window;
  logic                         fill_all;
  logic [TR_PAGE_W-1:0]         fill_page;
  logic [RID_W-1:0]             fill_rid;
  logic                         ro_enable;

  ntb_port u_port0 (
    .clk           (clk),
    .rst_n         (port_rst_n[0]),
    .ing_valid     (ing0_valid),
    .ing_ready     (port_ing_ready[0]),
    .ing_sop       (ing0_sop),
    .ing_data      (ing0_data),
    .ing_fc_valid  (port_ing_fc_valid[0]),
    .ing_fc_cls    (ing0_fc_cls),
    .ing_fc_data   (ing0_fc_data),
    .egr_valid     (port_egr_valid[0]),
    .egr_ready     (egr0_ready),
    .egr_sop       (egr0_sop),
    .egr_eop       (egr0_eop),
    .egr_data      (egr0_data),
    .crd_hdr       (crd0_hdr),
    .crd_data      (crd0_data),
    .mreq_valid    (port_mreq_valid[0]),
    .mreq_kind     (port_mreq_kind[0]),
    .mreq_func     (port_mreq_func[0]),
    .mreq_window   (port_mreq_window[0]),
    .mreq_page     (port_mreq_page[0]),
    .mreq_entry    (port_mreq_entry[0]),
    .mreq_credit   (port_mreq_credit[0]),
    .mfill_valid   (port_mfill_valid[0]),
    .mfill_inval   (port_mfill_inval[0]),
    .mfill_entry   (port_mfill_entry[0]),
    .mfill_kind    (port_mfill_kind[0]),
    .mfill_func    (port_mfill_func[0]),
    .mfill_window  (port_mfill_window[0]),
    .mfill_all     (port_mfill_all[0]),
    .mfill_page    (port_mfill_page[0]),
    .mfill_rid     (port_mfill_rid[0]),
    .cfg_ro_enable (port_cfg_ro_enable[0]),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  ntb_port u_port1 (
    .clk           (clk),
    .rst_n         (port_rst_n[1]),
    .ing_valid     (ing1_valid),
    .ing_ready     (port_ing_ready[1]),
    .ing_sop       (ing1_sop),
    .ing_data      (ing1_data),
    .ing_fc_valid  (port_ing_fc_valid[1]),
    .ing_fc_cls    (ing1_fc_cls),
    .ing_fc_data   (ing1_fc_data),
    .egr_valid     (port_egr_valid[1]),
    .egr_ready     (egr1_ready),
    .egr_sop       (egr1_sop),
    .egr_eop       (egr1_eop),
    .egr_data      (egr1_data),
    .crd_hdr       (crd1_hdr),
    .crd_data      (crd1_data),
    .mreq_valid    (port_mreq_valid[1]),
    .mreq_kind     (port_mreq_kind[1]),
    .mreq_func     (port_mreq_func[1]),
    .mreq_window   (port_mreq_window[1]),
    .mreq_page     (port_mreq_page[1]),
    .mreq_entry    (port_mreq_entry[1]),
    .mreq_credit   (port_mreq_credit[1]),
    .mfill_valid   (port_mfill_valid[1]),
    .mfill_inval   (port_mfill_inval[1]),
    .mfill_entry   (port_mfill_entry[1]),
    .mfill_kind    (port_mfill_kind[1]),
    .mfill_func    (port_mfill_func[1]),
    .mfill_window  (port_mfill_window[1]),
    .mfill_all     (port_mfill_all[1]),
    .mfill_page    (port_mfill_page[1]),
    .mfill_rid     (port_mfill_rid[1]),
    .cfg_ro_enable (port_cfg_ro_enable[1]),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  ntb_port u_port2 (
    .clk           (clk),
    .rst_n         (port_rst_n[2]),
    .ing_valid     (ing2_valid),
    .ing_ready     (port_ing_ready[2]),
    .ing_sop       (ing2_sop),
    .ing_data      (ing2_data),
    .ing_fc_valid  (port_ing_fc_valid[2]),
    .ing_fc_cls    (ing2_fc_cls),
    .ing_fc_data   (ing2_fc_data),
    .egr_valid     (port_egr_valid[2]),
    .egr_ready     (egr2_ready),
    .egr_sop       (egr2_sop),
    .egr_eop       (egr2_eop),
    .egr_data      (egr2_data),
    .crd_hdr       (crd2_hdr),
    .crd_data      (crd2_data),
    .mreq_valid    (port_mreq_valid[2]),
    .mreq_kind     (port_mreq_kind[2]),
    .mreq_func     (port_mreq_func[2]),
    .mreq_window   (port_mreq_window[2]),
    .mreq_page     (port_mreq_page[2]),
    .mreq_entry    (port_mreq_entry[2]),
    .mreq_credit   (port_mreq_credit[2]),
    .mfill_valid   (port_mfill_valid[2]),
    .mfill_inval   (port_mfill_inval[2]),
    .mfill_entry   (port_mfill_entry[2]),
    .mfill_kind    (port_mfill_kind[2]),
    .mfill_func    (port_mfill_func[2]),
    .mfill_window  (port_mfill_window[2]),
    .mfill_all     (port_mfill_all[2]),
    .mfill_page    (port_mfill_page[2]),
    .mfill_rid     (port_mfill_rid[2]),
    .cfg_ro_enable (port_cfg_ro_enable[2]),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  ntb_port u_port3 (
    .clk           (clk),
    .rst_n         (port_rst_n[3]),
    .ing_valid     (ing3_valid),
    .ing_ready     (port_ing_ready[3]),
    .ing_sop       (ing3_sop),
    .ing_data      (ing3_data),
    .ing_fc_valid  (port_ing_fc_valid[3]),
    .ing_fc_cls    (ing3_fc_cls),
    .ing_fc_data   (ing3_fc_data),
    .egr_valid     (port_egr_valid[3]),
    .egr_ready     (egr3_ready),
    .egr_sop       (egr3_sop),
    .egr_eop       (egr3_eop),
    .egr_data      (egr3_data),
    .crd_hdr       (crd3_hdr),
    .crd_data      (crd3_data),
    .mreq_valid    (port_mreq_valid[3]),
    .mreq_kind     (port_mreq_kind[3]),
    .mreq_func     (port_mreq_func[3]),
    .mreq_window   (port_mreq_window[3]),
    .mreq_page     (port_mreq_page[3]),
    .mreq_entry    (port_mreq_entry[3]),
    .mreq_credit   (port_mreq_credit[3]),
    .mfill_valid   (port_mfill_valid[3]),
    .mfill_inval   (port_mfill_inval[3]),
    .mfill_entry   (port_mfill_entry[3]),
    .mfill_kind    (port_mfill_kind[3]),
    .mfill_func    (port_mfill_func[3]),
    .mfill_window  (port_mfill_window[3]),
    .mfill_all     (port_mfill_all[3]),
    .mfill_page    (port_mfill_page[3]),
    .mfill_rid     (port_mfill_rid[3]),
    .cfg_ro_enable (port_cfg_ro_enable[3]),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  // one flop stage each way on every channel
  for (genvar p = 0; p < 4; p++) begin : g_channel
    logic fill_load;
    logic fill_clk;

    always_ff @(posedge clk) begin
      if (!walker_rst_n) begin
        walk_mreq_valid[p] <= 1'b0;
        walk_mreq_kind[p] <= 1'b0;
        walk_mreq_func[p] <= '0;
        walk_mreq_window[p] <= '0;
        walk_mreq_page[p] <= '0;
        walk_mreq_entry[p] <= '0;
        port_mreq_credit[p] <= 1'b0;
        port_mfill_valid[p] <= 1'b0;
        port_cfg_ro_enable[p] <= 1'b1;
      end else begin
        walk_mreq_valid[p] <= port_mreq_valid[p];
        walk_mreq_kind[p] <= port_mreq_kind[p];
        walk_mreq_func[p] <= port_mreq_func[p];
        walk_mreq_window[p] <= port_mreq_window[p];
        walk_mreq_page[p] <= port_mreq_page[p];
        walk_mreq_entry[p] <= port_mreq_entry[p];
        port_mreq_credit[p] <= walk_mreq_credit[p];
        port_mfill_valid[p] <= fill_valid[p];
        port_cfg_ro_enable[p] <= ro_enable;
      end
    end

    // fill fields change only with a fill or invalidate for this port
    assign fill_load = fill_valid[p] || !walker_rst_n;

    ntb_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (fill_load),
      .test_enable (scan_en),
      .gclk        (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      if (!walker_rst_n) begin
        port_mfill_inval[p] <= 1'b0;
        port_mfill_entry[p] <= '0;
        port_mfill_kind[p] <= 1'b0;
        port_mfill_func[p] <= '0;
        port_mfill_window[p] <= '0;
        port_mfill_all[p] <= 1'b0;
        port_mfill_page[p] <= '0;
        port_mfill_rid[p] <= '0;
      end else begin
        port_mfill_inval[p] <= fill_inval;
        port_mfill_entry[p] <= fill_entry;
        port_mfill_kind[p] <= fill_kind;
        port_mfill_func[p] <= fill_func;
        port_mfill_window[p] <= fill_window;
        port_mfill_all[p] <= fill_all;
        port_mfill_page[p] <= fill_page;
        port_mfill_rid[p] <= fill_rid;
      end
    end
  end

  // walker and memories
  logic                         op_valid;
  logic                         op_desc;
  logic                         op_write;
  logic [FUNC_W-1:0]            op_func;
  logic [WIN_W-1:0]             op_window;
  logic                         op_map_kind;
  logic [127:0]                 op_wdata;
  logic                         op_grant;
  logic                         op_written;
  logic                         op_done;
  logic [127:0]                 op_rdata;
  logic                         walk_start;
  logic [7:0]                   desc_ce;
  logic [1:0]                   map_ce;
  logic                         mem_we;
  logic [FUNC_W-1:0]            mem_addr;
  logic [7:0]                   desc_sel;
  logic [1:0]                   map_sel;
  logic [127:0]                 desc_rdata;
  logic [31:0]                  map_rdata;

  ntb_walker u_walker (
    .clk         (clk),
    .rst_n       (walker_rst_n),
    .scan_en     (scan_en),
    .mreq_valid  (walk_mreq_valid),
    .mreq_kind   (walk_mreq_kind),
    .mreq_func   (walk_mreq_func),
    .mreq_window (walk_mreq_window),
    .mreq_page   (walk_mreq_page),
    .mreq_entry  (walk_mreq_entry),
    .mreq_credit (walk_mreq_credit),
    .fill_valid  (fill_valid),
    .fill_inval  (fill_inval),
    .fill_entry  (fill_entry),
    .fill_kind   (fill_kind),
    .fill_func   (fill_func),
    .fill_window (fill_window),
    .fill_all    (fill_all),
    .fill_page   (fill_page),
    .fill_rid    (fill_rid),
    .op_valid    (op_valid),
    .op_desc     (op_desc),
    .op_write    (op_write),
    .op_func     (op_func),
    .op_window   (op_window),
    .op_map_kind (op_map_kind),
    .op_grant    (op_grant),
    .op_written  (op_written),
    .op_done     (op_done),
    .op_rdata    (op_rdata),
    .walk_start  (walk_start),
    .desc_ce     (desc_ce),
    .map_ce      (map_ce),
    .mem_we      (mem_we),
    .mem_addr    (mem_addr),
    .desc_sel    (desc_sel),
    .map_sel     (map_sel),
    .desc_rdata  (desc_rdata),
    .map_rdata   (map_rdata)
  );

  ntb_desc_mem u_desc_mem (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (desc_ce),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (op_wdata),
    .sel     (desc_sel),
    .rdata   (desc_rdata)
  );

  ntb_rid_map u_rid_map (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (map_ce),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (op_wdata[31:0]),
    .sel     (map_sel),
    .rdata   (map_rdata)
  );

  // APB registers
  logic                         req;
  logic                         hold_ctrl;
  logic                         hold_walks;
  logic                         hold_desc;
  logic                         hold_map;
  logic                         hold_write;
  logic [FUNC_W-1:0]            hold_func;
  logic [WIN_W-1:0]             hold_window;
  logic                         hold_map_kind;
  logic [31:0]                  hold_wdata;
  logic [127:0]                 staging;
  logic                         core_busy;
  logic                         core_ack;
  logic                         core_err;
  logic                         core_running;
  logic [127:0]                 resp_data;

  ntb_apb_regs u_apb_regs (
    .apb_pclk      (apb_pclk),
    .rst_n         (apb_rst_n),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .req           (req),
    .hold_ctrl     (hold_ctrl),
    .hold_walks    (hold_walks),
    .hold_desc     (hold_desc),
    .hold_map      (hold_map),
    .hold_write    (hold_write),
    .hold_func     (hold_func),
    .hold_window   (hold_window),
    .hold_map_kind (hold_map_kind),
    .hold_wdata    (hold_wdata),
    .staging       (staging),
    .core_busy     (core_busy),
    .core_ack      (core_ack),
    .core_err      (core_err),
    .core_running  (core_running),
    .resp_data     (resp_data)
  );

  ntb_apb_core u_apb_core (
    .clk           (clk),
    .rst_n         (walker_rst_n),
    .scan_en       (scan_en),
    .req           (req),
    .hold_ctrl     (hold_ctrl),
    .hold_walks    (hold_walks),
    .hold_desc     (hold_desc),
    .hold_map      (hold_map),
    .hold_write    (hold_write),
    .hold_func     (hold_func),
    .hold_window   (hold_window),
    .hold_map_kind (hold_map_kind),
    .hold_wdata    (hold_wdata),
    .staging       (staging),
    .busy          (core_busy),
    .ack           (core_ack),
    .err           (core_err),
    .running       (core_running),
    .resp_data     (resp_data),
    .ro_enable     (ro_enable),
    .walk_start    (walk_start),
    .op_valid      (op_valid),
    .op_desc       (op_desc),
    .op_write      (op_write),
    .op_func       (op_func),
    .op_window     (op_window),
    .op_map_kind   (op_map_kind),
    .op_wdata      (op_wdata),
    .op_grant      (op_grant),
    .op_written    (op_written),
    .op_done       (op_done),
    .op_rdata      (op_rdata)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
