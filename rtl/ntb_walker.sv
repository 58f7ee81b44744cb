module ntb_walker
  import ntb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // miss requests and request credits, by port
  input  logic [3:0]                  mreq_valid,
  input  logic [3:0]                  mreq_kind,
  input  logic [3:0][FUNC_W-1:0]      mreq_func,
  input  logic [3:0][WIN_W-1:0]       mreq_window,
  input  logic [3:0][PAGE_W-1:0]      mreq_page,
  input  logic [3:0][ENTRY_W-1:0]     mreq_entry,
  output logic [3:0]                  mreq_credit,

  // fills and invalidates, one bus for all ports
  output logic [3:0]                  fill_valid,
  output logic                        fill_inval,
  output logic [ENTRY_W-1:0]          fill_entry,
  output logic                        fill_kind,
  output logic [FUNC_W-1:0]           fill_func,
  output logic [WIN_W-1:0]            fill_window,
  output logic                        fill_all,
  output logic [TR_PAGE_W-1:0]        fill_page,
  output logic [RID_W-1:0]            fill_rid,

  // register accesses from the APB block
  input  logic                        op_valid,
  input  logic                        op_desc,
  input  logic                        op_write,
  input  logic [FUNC_W-1:0]           op_func,
  input  logic [WIN_W-1:0]            op_window,
  input  logic                        op_map_kind,
  output logic                        op_grant,
  output logic                        op_written,
  output logic                        op_done,
  output logic [127:0]                op_rdata,
  output logic                        walk_start,

  // descriptor and requester-ID memories
  output logic [7:0]                  desc_ce,
  output logic [1:0]                  map_ce,
  output logic                        mem_we,
  output logic [FUNC_W-1:0]           mem_addr,
  output logic [7:0]                  desc_sel,
  output logic [1:0]                  map_sel,
  input  logic [127:0]                desc_rdata,
  input  logic [31:0]                 map_rdata
);

  localparam int PORTS = 4;

  typedef struct packed {
    logic               kind;
    logic [FUNC_W-1:0]  func;
    logic [WIN_W-1:0]   window;
    logic [PAGE_W-1:0]  page;
    logic [ENTRY_W-1:0] entry;
  } miss_t;

  typedef struct packed {
    miss_t              miss;
    logic [1:0]         port;
  } walk_t;

  // a walk that read before a register write to its descriptor or map entry
  function automatic logic stale(
    input logic              valid,
    input logic              apb,
    input logic              kind,
    input logic [FUNC_W-1:0] func,
    input logic [WIN_W-1:0]  window,
    input logic              write_desc,
    input logic [FUNC_W-1:0] write_func,
    input logic [WIN_W-1:0]  write_window,
    input logic              write_kind
  );
    logic same_desc;
    logic same_map;
    same_desc = write_desc && !kind && func == write_func && window == write_window;
    same_map = !write_desc && kind == write_kind && func == write_func;
    return valid && !apb && (same_desc || same_map);
  endfunction

  // miss queues, two entries per port
  logic [PORTS-1:0]   head_valid;
  miss_t              head [PORTS];
  logic [PORTS-1:0]   port_grant;

  for (genvar p = 0; p < PORTS; p++) begin : g_queue
    logic [1:0] count;
    logic       read_slot;
    logic       write_slot;
    miss_t      incoming;
    miss_t      slot0;
    miss_t      slot1;
    logic       load0;
    logic       load1;
    logic       slot0_clk;
    logic       slot1_clk;

    assign incoming.kind = mreq_kind[p];
    assign incoming.func = mreq_func[p];
    assign incoming.window = mreq_window[p];
    assign incoming.page = mreq_page[p];
    assign incoming.entry = mreq_entry[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        read_slot <= 1'b0;
        write_slot <= 1'b0;
      end else begin
        count <= count + 2'(mreq_valid[p]) - 2'(port_grant[p]);
        if (mreq_valid[p])
          write_slot <= !write_slot;
        if (port_grant[p])
          read_slot <= !read_slot;
      end
    end

    assign load0 = (mreq_valid[p] && !write_slot) || !rst_n;
    assign load1 = (mreq_valid[p] && write_slot) || !rst_n;

    ntb_clock_gate u_slot0_gate (
      .clk         (clk),
      .enable      (load0),
      .test_enable (scan_en),
      .gclk        (slot0_clk)
    );

    ntb_clock_gate u_slot1_gate (
      .clk         (clk),
      .enable      (load1),
      .test_enable (scan_en),
      .gclk        (slot1_clk)
    );

    always_ff @(posedge slot0_clk) begin
      if (!rst_n)
        slot0 <= '0;
      else
        slot0 <= incoming;
    end

    always_ff @(posedge slot1_clk) begin
      if (!rst_n)
        slot1 <= '0;
      else
        slot1 <= incoming;
    end

    assign head_valid[p] = count != 2'd0;
    assign head[p] = read_slot ? slot1 : slot0;
  end

  // pipeline state
  logic               s1_valid;
  logic               s1_apb;
  logic               s1_write;
  logic               s1_desc;
  walk_t              s1_walk;

  logic               s2_valid;
  logic               s2_apb;
  logic               s2_write;
  logic               s2_desc;
  walk_t              s2_walk;

  logic               s3_valid;
  logic               s3_apb;
  logic               s3_desc;
  walk_t              s3_walk;
  logic [TR_PAGE_W-1:0] s3_base;
  logic [RID_W-1:0]   s3_rid;

  // walks to repeat after a register write
  logic [2:0]         repeat_valid;
  walk_t              repeat_walk [3];

  // arbitration
  logic               repeat_any;
  logic [1:0]         repeat_index;
  logic               miss_any;
  logic               grant_repeat;
  logic               grant_apb;
  logic               grant_miss;
  logic [1:0]         rr_last;
  logic [1:0]         rr_index;
  logic [1:0]         rr_probe;
  logic [PORTS-1:0]   rr_grant;
  walk_t              pick;
  walk_t              apb_walk;

  assign repeat_any = |repeat_valid;
  assign repeat_index = repeat_valid[0] ? 2'd0 : (repeat_valid[1] ? 2'd1 : 2'd2);
  assign miss_any = |head_valid;

  // A register access takes the next slot. The handshake spaces accesses far more than four
  // cycles apart, so misses lose at most one slot in four to them.
  assign grant_repeat = repeat_any;
  assign grant_apb = op_valid && !repeat_any;
  assign grant_miss = !repeat_any && !grant_apb && miss_any;

  // round robin, starting after the last port served
  always_comb begin
    rr_index = rr_last;
    rr_grant = '0;
    for (int k = PORTS; k >= 1; k--) begin
      rr_probe = rr_last + 2'(k);
      if (head_valid[rr_probe]) begin
        rr_index = rr_probe;
        rr_grant = '0;
        rr_grant[rr_probe] = 1'b1;
      end
    end
  end

  assign port_grant = grant_miss ? rr_grant : '0;

  always_comb begin
    if (repeat_valid[0]) begin
      pick = repeat_walk[0];
    end else if (repeat_valid[1]) begin
      pick = repeat_walk[1];
    end else if (repeat_valid[2]) begin
      pick = repeat_walk[2];
    end else begin
      pick.miss = head[rr_index];
      pick.port = rr_index;
    end
  end

  always_comb begin
    apb_walk = '0;
    apb_walk.miss.kind = !op_desc && op_map_kind;
    apb_walk.miss.func = op_func;
    apb_walk.miss.window = op_window;
  end

  assign op_grant = grant_apb;
  assign walk_start = grant_repeat || grant_miss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_last <= 2'd3;
      mreq_credit <= '0;
    end else begin
      if (grant_miss)
        rr_last <= rr_index;
      mreq_credit <= port_grant;
    end
  end

  // stale walks, taken off the pipeline when a write wins the slot
  logic cancel1;
  logic cancel2;
  logic cancel3;

  assign cancel1 = grant_apb && op_write && stale(s1_valid, s1_apb, s1_walk.miss.kind, s1_walk.miss.func, s1_walk.miss.window,
                                           op_desc, op_func, op_window, op_map_kind);
  assign cancel2 = grant_apb && op_write && stale(s2_valid, s2_apb, s2_walk.miss.kind, s2_walk.miss.func, s2_walk.miss.window,
                                           op_desc, op_func, op_window, op_map_kind);
  assign cancel3 = grant_apb && op_write && stale(s3_valid, s3_apb, s3_walk.miss.kind, s3_walk.miss.func, s3_walk.miss.window,
                                           op_desc, op_func, op_window, op_map_kind);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_valid <= '0;
      repeat_walk[0] <= '0;
      repeat_walk[1] <= '0;
      repeat_walk[2] <= '0;
    end else begin
      if (grant_repeat)
        repeat_valid[repeat_index] <= 1'b0;
      if (cancel1) begin
        repeat_valid[0] <= 1'b1;
        repeat_walk[0] <= s1_walk;
      end
      if (cancel2) begin
        repeat_valid[1] <= 1'b1;
        repeat_walk[1] <= s2_walk;
      end
      if (cancel3) begin
        repeat_valid[2] <= 1'b1;
        repeat_walk[2] <= s3_walk;
      end
    end
  end

  // stage 1, memory access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_apb <= 1'b0;
      s1_write <= 1'b0;
      s1_desc <= 1'b0;
      s1_walk <= '0;
    end else begin
      s1_valid <= grant_repeat || grant_apb || grant_miss;
      s1_apb <= grant_apb;
      s1_write <= grant_apb && op_write;
      s1_desc <= grant_apb && op_desc;
      s1_walk <= grant_apb ? apb_walk : pick;
    end
  end

  // the reset gates the enables, so that no write lands on the edge that resets the walker
  logic s1_desc_access;
  logic s1_map_access;

  assign s1_desc_access = s1_valid && !s1_walk.miss.kind && (!s1_apb || s1_desc);
  assign s1_map_access = s1_valid && (!s1_apb || !s1_desc);

  always_comb begin
    desc_ce = '0;
    desc_ce[s1_walk.miss.window] = s1_desc_access && rst_n;
    map_ce = '0;
    map_ce[s1_walk.miss.kind] = s1_map_access && rst_n;
  end

  assign mem_we = s1_write;
  assign mem_addr = s1_walk.miss.func;
  assign op_written = s1_write && rst_n;

  // stage 2, memory data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_apb <= 1'b0;
      s2_write <= 1'b0;
      s2_desc <= 1'b0;
      s2_walk <= '0;
      desc_sel <= '0;
      map_sel <= '0;
    end else begin
      s2_valid <= s1_valid && !cancel1;
      s2_apb <= s1_apb;
      s2_write <= s1_write;
      s2_desc <= s1_desc;
      s2_walk <= s1_walk;
      desc_sel <= desc_ce;
      map_sel <= map_ce;
    end
  end

  assign op_rdata = desc_rdata | {96'd0, map_rdata};

  // stage 3, translation inputs; a completion reads no descriptor, so its base is zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_apb <= 1'b0;
      s3_desc <= 1'b0;
      s3_walk <= '0;
      s3_base <= '0;
      s3_rid <= '0;
    end else begin
      s3_valid <= s2_valid && !(s2_apb && !s2_write) && !cancel2;
      s3_apb <= s2_apb;
      s3_desc <= s2_desc;
      s3_walk <= s2_walk;
      s3_walk.miss.page <= s2_walk.miss.kind ? '0 : s2_walk.miss.page;
      s3_base <= desc_rdata[63:21];
      s3_rid <= map_rdata[RID_W-1:0];
    end
  end

  // stage 4, fill or invalidate out
  logic               s4_load;
  logic               s4_clk;
  logic [PORTS-1:0]   s4_target;

  assign s4_load = (s3_valid && !cancel3) || !rst_n;

  always_comb begin
    s4_target = '0;
    s4_target[s3_walk.port] = 1'b1;
    if (s3_apb)
      s4_target = '1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_valid <= '0;
    else
      fill_valid <= (s3_valid && !cancel3) ? s4_target : '0;
  end

  ntb_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (s4_load),
    .test_enable (scan_en),
    .gclk        (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    if (!rst_n) begin
      fill_inval <= 1'b0;
      fill_entry <= '0;
      fill_kind <= 1'b0;
      fill_func <= '0;
      fill_window <= '0;
      fill_all <= 1'b0;
      fill_page <= '0;
      fill_rid <= '0;
    end else begin
      fill_inval <= s3_apb;
      fill_entry <= s3_walk.miss.entry;
      fill_kind <= s3_walk.miss.kind;
      fill_func <= s3_walk.miss.func;
      fill_window <= s3_walk.miss.window;
      fill_all <= s3_apb && !s3_desc;
      fill_page <= s3_base + TR_PAGE_W'(s3_walk.miss.page);
      fill_rid <= s3_rid;
    end
  end

  // a read completes with its data, a write once its invalidate is out
  assign op_done = (s2_valid && s2_apb && !s2_write) || (|fill_valid && fill_inval);

  // The checks start once a reset has acted, because a random power-up state proves nothing. Only the
  // assertions read this flag.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // a write needs an empty repeat buffer, and every ordinary walk goes out alone
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(grant_apb && repeat_any));
      assert (!(grant_apb && ($past(grant_apb, 1) || $past(grant_apb, 2) || $past(grant_apb, 3))));
    end
  end

endmodule
