module ntb_xlat_cache
  import ntb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // lookup, result registered in the compare cycle
  input  logic                               lookup_valid,
  input  logic [KEY_W-1:0]                   lookup_key,
  output logic                               result_hit,
  output logic                               result_wait,
  output logic [ENTRY_W-1:0]                 result_entry,
  output logic [TR_PAGE_W-1:0]               result_page,
  output logic [RID_W-1:0]                   result_rid,

  // fills and invalidates
  input  logic                               fill_valid,
  input  logic [ENTRY_W-1:0]                 fill_entry,
  input  logic [TR_PAGE_W-1:0]               fill_page,
  input  logic [RID_W-1:0]                   fill_rid,
  input  logic                               inval_valid,
  input  logic                               inval_kind,
  input  logic [FUNC_W-1:0]                  inval_func,
  input  logic [WIN_W-1:0]                   inval_window,
  input  logic                               inval_all,

  // miss requests
  output logic [CACHE_ENTRIES-1:0]           request_needed,
  input  logic [CACHE_ENTRIES-1:0]           request_sent,
  output logic [CACHE_ENTRIES-1:0][KEY_W-1:0] entry_key
);

  localparam int KIND_BIT = KEY_W - 1;
  localparam int FUNC_LO  = WIN_W + PAGE_W;
  localparam int WIN_LO   = PAGE_W;

  logic [CACHE_ENTRIES-1:0] entry_valid;
  logic [CACHE_ENTRIES-1:0] entry_pending;
  logic [TR_PAGE_W-1:0]     entry_page [CACHE_ENTRIES];
  logic [RID_W-1:0]         entry_rid [CACHE_ENTRIES];
  logic [ENTRY_W-1:0]       turn;

  // compare
  logic [CACHE_ENTRIES-1:0] match;
  logic [CACHE_ENTRIES-1:0] match_ready;
  logic [CACHE_ENTRIES-1:0] match_filling;
  logic [CACHE_ENTRIES-1:0] match_pending;
  logic [CACHE_ENTRIES-1:0] fill_here;

  always_comb begin
    for (int i = 0; i < CACHE_ENTRIES; i++) begin
      fill_here[i]     = fill_valid && fill_entry == ENTRY_W'(i);
      match[i]         = entry_valid[i] && entry_key[i] == lookup_key;
      match_ready[i]   = match[i] && !entry_pending[i];
      match_filling[i] = match[i] && entry_pending[i] && fill_here[i];
      match_pending[i] = match[i] && entry_pending[i] && !fill_here[i];
    end
  end

  logic                     any_match;
  logic                     hit;
  logic [ENTRY_W-1:0]       match_index;
  logic [TR_PAGE_W-1:0]     match_page;
  logic [RID_W-1:0]         match_rid;

  // one-hot select; a fill landing on the matched entry is forwarded
  always_comb begin
    any_match   = |match;
    hit         = |(match_ready | match_filling);
    match_index = '0;
    match_page  = '0;
    match_rid   = '0;
    for (int i = 0; i < CACHE_ENTRIES; i++) begin
      match_index = match_index | (match[i] ? ENTRY_W'(i) : '0);
      match_page  = match_page | (match_ready[i] ? entry_page[i] : '0);
      match_rid   = match_rid | (match_ready[i] ? entry_rid[i] : '0);
    end
    if (|match_filling) begin
      match_page = fill_page;
      match_rid  = fill_rid;
    end
  end

  // victim: an invalid entry first, else round robin over entries not pending
  logic                     victim_found;
  logic [ENTRY_W-1:0]       victim;
  logic                     victim_free;

  always_comb begin
    victim_found = 1'b0;
    victim_free  = 1'b0;
    victim       = '0;
    for (int i = CACHE_ENTRIES - 1; i >= 0; i--) begin
      if (!entry_pending[i]) begin
        victim_found = 1'b1;
        victim       = ENTRY_W'(i);
      end
    end
    for (int i = CACHE_ENTRIES - 1; i >= 0; i--) begin
      if (!entry_pending[i] && ENTRY_W'(i) >= turn)
        victim = ENTRY_W'(i);
    end
    for (int i = CACHE_ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        victim_free = 1'b1;
        victim      = ENTRY_W'(i);
      end
    end
  end

  logic allocate;

  assign allocate = lookup_valid && !any_match && victim_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_hit   <= 1'b0;
      result_wait  <= 1'b0;
      result_entry <= '0;
      result_page  <= '0;
      result_rid   <= '0;
      turn         <= '0;
    end else begin
      result_hit   <= lookup_valid && hit;
      result_wait  <= lookup_valid && (|match_pending || allocate);
      result_entry <= any_match ? match_index : victim;
      result_page  <= match_page;
      result_rid   <= match_rid;
      if (allocate && !victim_free)
        turn <= (int'(victim) == CACHE_ENTRIES - 1) ? '0 : victim + ENTRY_W'(1);
    end
  end

  // entries
  for (genvar i = 0; i < CACHE_ENTRIES; i++) begin : g_entry
    logic                 allocate_here;
    logic                 inval_here;
    logic                 key_clk;
    logic                 data_clk;
    logic [KEY_W-1:0]     key_q;
    logic [TR_PAGE_W-1:0] page_q;
    logic [RID_W-1:0]     rid_q;

    assign entry_key[i]  = key_q;
    assign entry_page[i] = page_q;
    assign entry_rid[i]  = rid_q;

    assign allocate_here = allocate && victim == ENTRY_W'(i);
    assign inval_here    = inval_valid && entry_valid[i] && !entry_pending[i]
                        && entry_key[i][KIND_BIT] == inval_kind
                        && entry_key[i][FUNC_LO +: FUNC_W] == inval_func
                        && (inval_all || entry_key[i][WIN_LO +: WIN_W] == inval_window);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i]    <= 1'b0;
        entry_pending[i]  <= 1'b0;
        request_needed[i] <= 1'b0;
      end else if (allocate_here) begin
        entry_valid[i]    <= 1'b1;
        entry_pending[i]  <= 1'b1;
        request_needed[i] <= 1'b1;
      end else begin
        if (fill_here[i]) begin
          entry_valid[i]   <= 1'b1;
          entry_pending[i] <= 1'b0;
        end else if (inval_here) begin
          entry_valid[i] <= 1'b0;
        end
        if (request_sent[i])
          request_needed[i] <= 1'b0;
      end
    end

    // key
    ntb_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (allocate_here || !rst_n),
      .test_enable (scan_en),
      .gclk        (key_clk)
    );

    always_ff @(posedge key_clk) begin
      if (!rst_n)
        key_q <= '0;
      else
        key_q <= lookup_key;
    end

    // translation
    ntb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (fill_here[i] || !rst_n),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        page_q <= '0;
        rid_q  <= '0;
      end else begin
        page_q <= fill_page;
        rid_q  <= fill_rid;
      end
    end
  end

  // The checks start once a reset has acted, because a random power-up state proves nothing. Only the
  // assertions read this flag.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // at most one entry holds a key
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert ($onehot0(match))
        else $error("several cache entries match one key");
      assert (!lookup_valid || !(match_filling != '0 && match_ready != '0))
        else $error("fill forwarded beside a ready match");
      for (int i = 0; i < CACHE_ENTRIES; i++)
        assert (!fill_here[i] || entry_pending[i])
          else $error("fill of entry %0d that is not pending", i);
    end
  end

endmodule
