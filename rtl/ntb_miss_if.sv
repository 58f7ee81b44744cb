module ntb_miss_if
  import ntb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // walker ports
  output logic                               mreq_valid,
  output logic                               mreq_kind,
  output logic [FUNC_W-1:0]                  mreq_func,
  output logic [WIN_W-1:0]                   mreq_window,
  output logic [PAGE_W-1:0]                  mreq_page,
  output logic [ENTRY_W-1:0]                 mreq_entry,
  input  logic                               mreq_credit,

  input  logic                               mfill_valid,
  input  logic                               mfill_inval,
  input  logic [ENTRY_W-1:0]                 mfill_entry,
  input  logic                               mfill_kind,
  input  logic [FUNC_W-1:0]                  mfill_func,
  input  logic [WIN_W-1:0]                   mfill_window,
  input  logic                               mfill_all,
  input  logic [TR_PAGE_W-1:0]               mfill_page,
  input  logic [RID_W-1:0]                   mfill_rid,

  // cache side
  input  logic [CACHE_ENTRIES-1:0]           request_needed,
  output logic [CACHE_ENTRIES-1:0]           request_sent,
  input  logic [CACHE_ENTRIES-1:0][KEY_W-1:0] entry_key,

  output logic                               fill_valid,
  output logic [ENTRY_W-1:0]                 fill_entry,
  output logic [TR_PAGE_W-1:0]               fill_page,
  output logic [RID_W-1:0]                   fill_rid,
  output logic                               inval_valid,
  output logic                               inval_kind,
  output logic [FUNC_W-1:0]                  inval_func,
  output logic [WIN_W-1:0]                   inval_window,
  output logic                               inval_all
);

  // fill port registers
  logic fill_port_valid;
  logic fill_port_inval;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_port_valid <= 1'b0;
      fill_port_inval <= 1'b0;
      fill_entry      <= '0;
      inval_kind      <= 1'b0;
      inval_func      <= '0;
      inval_window    <= '0;
      inval_all       <= 1'b0;
      fill_page       <= '0;
      fill_rid        <= '0;
    end else begin
      fill_port_valid <= mfill_valid;
      fill_port_inval <= mfill_inval;
      fill_entry      <= mfill_entry;
      inval_kind      <= mfill_kind;
      inval_func      <= mfill_func;
      inval_window    <= mfill_window;
      inval_all       <= mfill_all;
      fill_page       <= mfill_page;
      fill_rid        <= mfill_rid;
    end
  end

  assign fill_valid  = fill_port_valid && !fill_port_inval;
  assign inval_valid = fill_port_valid && fill_port_inval;

  // request credits
  logic       credit_port;
  logic [1:0] credits;
  logic       send;
  logic [ENTRY_W-1:0] pick;

  always_comb begin
    pick = '0;
    for (int i = CACHE_ENTRIES - 1; i >= 0; i--)
      if (request_needed[i])
        pick = ENTRY_W'(i);
    send = credits != 2'd0 && request_needed != '0;
    for (int i = 0; i < CACHE_ENTRIES; i++)
      request_sent[i] = send && pick == ENTRY_W'(i);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_port <= 1'b0;
      credits     <= 2'd2;
    end else begin
      credit_port <= mreq_credit;
      credits     <= credits + 2'(credit_port) - 2'(send);
    end
  end

  logic [KEY_W-1:0] pick_key;

  always_comb begin
    pick_key = '0;
    for (int i = 0; i < CACHE_ENTRIES; i++)
      pick_key = pick_key | (request_sent[i] ? entry_key[i] : '0);
  end

  // request port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_valid  <= 1'b0;
      mreq_kind   <= 1'b0;
      mreq_func   <= '0;
      mreq_window <= '0;
      mreq_page   <= '0;
      mreq_entry  <= '0;
    end else begin
      mreq_valid <= send;
      if (send) begin
        {mreq_kind, mreq_func, mreq_window, mreq_page} <= pick_key;
        mreq_entry <= pick;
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

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(credit_port && credits == 2'd2 && !send))
        else $error("request credit beyond two");
    end
  end

endmodule
