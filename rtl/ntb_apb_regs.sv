module ntb_apb_regs
  import ntb_pkg::*;
(
  input  logic                apb_pclk,
  input  logic                rst_n,
  input  logic                scan_en,

  // APB3 completer
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  // handshake with the core domain
  output logic                req,
  output logic                hold_ctrl,
  output logic                hold_walks,
  output logic                hold_desc,
  output logic                hold_map,
  output logic                hold_write,
  output logic [FUNC_W-1:0]   hold_func,
  output logic [WIN_W-1:0]    hold_window,
  output logic                hold_map_kind,
  output logic [31:0]         hold_wdata,
  output logic [127:0]        staging,
  input  logic                core_busy,
  input  logic                core_ack,
  input  logic                core_err,
  input  logic                core_running,
  input  logic [127:0]        resp_data
);

  localparam logic [31:0] ID_VALUE = 32'h4E54_4201;

  logic        busy_sync;
  logic        ack_sync;
  logic        err_sync;
  logic        running_sync;

  ntb_sync #(.WIDTH(4)) u_core_sync (
    .clk (apb_pclk),
    .d   ({core_running, core_err, core_ack, core_busy}),
    .q   ({running_sync, err_sync, ack_sync, busy_sync})
  );

  // address decode
  logic        aligned;
  logic        sel_id;
  logic        sel_ctrl;
  logic        sel_status;
  logic        sel_walks;
  logic        sel_data;
  logic        sel_cmd;
  logic        sel_map;
  logic        legal;
  logic        to_core;
  logic [31:0] local_rdata;

  assign aligned = apb_paddr[1:0] == 2'b00;
  assign sel_id = aligned && apb_paddr[11:2] == 10'h000;
  assign sel_ctrl = aligned && apb_paddr[11:2] == 10'h001;
  assign sel_status = aligned && apb_paddr[11:2] == 10'h002;
  assign sel_walks = aligned && apb_paddr[11:2] == 10'h003;
  assign sel_data = aligned && apb_paddr[11:4] == 8'h01;
  assign sel_cmd = aligned && apb_paddr[11:2] == 10'h008;
  assign sel_map = aligned && apb_paddr[11];

  // an access in a direction that the register does not have is refused
  assign legal = (sel_id && !apb_pwrite)
              || sel_ctrl
              || (sel_status && !apb_pwrite)
              || (sel_walks && !apb_pwrite)
              || sel_data
              || (sel_cmd && apb_pwrite)
              || sel_map;
  assign to_core = sel_ctrl || sel_walks || sel_cmd || sel_map;

  always_comb begin
    local_rdata = '0;
    if (sel_id)
      local_rdata = ID_VALUE;
    if (sel_status)
      local_rdata = {31'd0, !running_sync};
    if (sel_data)
      local_rdata = staging[32 * apb_paddr[3:2] +: 32];
  end

  // access control
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        start;
  logic        core_idle;
  logic        finish_local;
  logic        launch;
  logic        done_ok;
  logic        done_err;
  logic        hold_read;

  assign start = apb_psel && !pready_q && !req;
  assign core_idle = !busy_sync && !ack_sync && !err_sync;
  assign finish_local = start && (!legal || !to_core);
  assign launch = start && legal && to_core && core_idle;
  assign done_ok = req && ack_sync;
  assign done_err = req && !ack_sync && err_sync;
  assign hold_read = !hold_write && !hold_desc;

  always_ff @(posedge apb_pclk) begin
    if (!rst_n) begin
      req <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready_q <= finish_local || done_ok || done_err;
      pslverr_q <= (finish_local && !legal) || done_err;
      if (finish_local && legal && !apb_pwrite)
        prdata_q <= local_rdata;
      else if (done_ok && hold_read)
        prdata_q <= resp_data[31:0];
      else
        prdata_q <= '0;
      if (launch)
        req <= 1'b1;
      else if (done_ok || done_err)
        req <= 1'b0;
    end
  end

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // access held for the core, no reset
  logic hold_clk;

  ntb_clock_gate u_hold_gate (
    .clk         (apb_pclk),
    .enable      (launch),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_ctrl <= sel_ctrl;
    hold_walks <= sel_walks;
    hold_desc <= sel_cmd;
    hold_map <= sel_map;
    hold_write <= sel_cmd ? apb_pwdata[31] : apb_pwrite;
    hold_func <= sel_cmd ? apb_pwdata[7:0] : apb_paddr[9:2];
    hold_window <= apb_pwdata[10:8];
    hold_map_kind <= apb_paddr[10];
    hold_wdata <= apb_pwdata;
  end

  // descriptor staging, no reset
  logic staging_fetch;

  assign staging_fetch = done_ok && hold_desc && !hold_write;

  for (genvar w = 0; w < 4; w++) begin : g_staging
    logic        load;
    logic        word_clk;
    logic [31:0] word;

    assign load = staging_fetch || (finish_local && sel_data && apb_pwrite && apb_paddr[3:2] == 2'(w));

    ntb_clock_gate u_gate (
      .clk         (apb_pclk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (staging_fetch)
        word <= resp_data[32 * w +: 32];
      else
        word <= apb_pwdata;
    end

    assign staging[32 * w +: 32] = word;
  end

  // The checks start once a reset has acted, because a random power-up state proves nothing. Only the
  // assertions read this flag.
  logic checks_on = 1'b0;
  always_ff @(posedge apb_pclk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  always_ff @(posedge apb_pclk) begin
    if (checks_on && rst_n) begin
      assert (!(ack_sync && err_sync));
    end
  end

endmodule
