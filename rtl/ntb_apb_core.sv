module ntb_apb_core
  import ntb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // handshake with the APB side
  input  logic                req,
  input  logic                hold_ctrl,
  input  logic                hold_walks,
  input  logic                hold_desc,
  input  logic                hold_map,
  input  logic                hold_write,
  input  logic [FUNC_W-1:0]   hold_func,
  input  logic [WIN_W-1:0]    hold_window,
  input  logic                hold_map_kind,
  input  logic [31:0]         hold_wdata,
  input  logic [127:0]        staging,
  output logic                busy,
  output logic                ack,
  output logic                err,
  output logic                running,
  output logic [127:0]        resp_data,

  // configuration and statistics
  output logic                ro_enable,
  input  logic                walk_start,

  // descriptor and map accesses through the walker
  output logic                op_valid,
  output logic                op_desc,
  output logic                op_write,
  output logic [FUNC_W-1:0]   op_func,
  output logic [WIN_W-1:0]    op_window,
  output logic                op_map_kind,
  output logic [127:0]        op_wdata,
  input  logic                op_grant,
  input  logic                op_written,
  input  logic                op_done,
  input  logic [127:0]        op_rdata
);

  logic         req_sync;
  logic         capture;
  logic         capture_clk;
  logic         finish;
  logic         effect;
  logic         rejected;
  logic         resp_load;
  logic         resp_clk;
  logic [31:0]  walks;

  logic         cap_ctrl;
  logic         cap_walks;
  logic         cap_desc;
  logic         cap_write;
  logic [FUNC_W-1:0] cap_func;
  logic [WIN_W-1:0]  cap_window;
  logic         cap_map_kind;
  logic [127:0] cap_data;

  ntb_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  assign capture = req_sync && !busy && !ack && !err && rst_n;

  // captured access, no reset
  ntb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cap_ctrl <= hold_ctrl;
    cap_walks <= hold_walks;
    cap_desc <= hold_desc;
    cap_write <= hold_write;
    cap_func <= hold_func;
    cap_window <= hold_window;
    cap_map_kind <= hold_map_kind;
    cap_data <= hold_desc ? staging : {96'd0, hold_wdata};
  end

  assign op_desc = cap_desc;
  assign op_write = cap_write;
  assign op_func = cap_func;
  assign op_window = cap_window;
  assign op_map_kind = cap_map_kind;
  assign op_wdata = cap_data;

  // access in progress
  assign finish = busy && (cap_ctrl || cap_walks || op_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      op_valid <= 1'b0;
      effect <= 1'b0;
      running <= 1'b0;
      ro_enable <= 1'b1;
      walks <= '0;
    end else begin
      running <= 1'b1;
      if (walk_start)
        walks <= walks + 32'd1;
      if (capture)
        busy <= 1'b1;
      else if (finish)
        busy <= 1'b0;
      if (capture)
        op_valid <= hold_desc || hold_map;
      else if (op_grant)
        op_valid <= 1'b0;
      effect <= (effect || op_written) && !finish;
      if (finish && cap_ctrl && cap_write)
        ro_enable <= cap_data[0];
    end
  end

  // read data, no reset, so that a read finished just before a core reset still returns it
  assign resp_load = finish && !cap_write;

  ntb_clock_gate u_resp_gate (
    .clk         (clk),
    .enable      (resp_load),
    .test_enable (scan_en),
    .gclk        (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    if (cap_ctrl)
      resp_data <= {127'd0, ro_enable};
    else if (cap_walks)
      resp_data <= {96'd0, walks};
    else
      resp_data <= op_rdata;
  end

  // The response is cleared by the request falling, not by the core reset. A reset
  // decides the outcome on its first edge: acknowledged if the memory write has
  // already happened, refused otherwise, and the answer then holds until the APB
  // side has seen it.
  assign rejected = !(ack || (busy && effect));

  always_ff @(posedge clk) begin
    if (!req_sync) begin
      ack <= 1'b0;
      err <= 1'b0;
    end else if (!rst_n) begin
      ack <= !rejected;
      err <= rejected;
    end else if (finish) begin
      ack <= 1'b1;
    end
  end

endmodule
