module ntb_credit
  import ntb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // egress credit returns
  input  logic [2:0]                         crd_hdr,
  input  logic [23:0]                        crd_data,

  // consumption by the release, from a class head or a replay head
  input  logic [2:0]                         release_take,
  input  logic [2:0]                         release_from_replay,
  input  logic [2:0][TLP_CRD_W-1:0]          class_credits,
  input  logic [2:0][TLP_CRD_W-1:0]          replay_credits,

  // counters, and their values after this cycle for each outcome of the release
  output logic [2:0][CRD_HDR_W-1:0]          credit_hdr,
  output logic [2:0][CRD_DATA_W-1:0]         credit_data,
  output logic [2:0][CRD_HDR_W-1:0]          credit_hdr_kept,
  output logic [2:0][CRD_DATA_W-1:0]         credit_data_kept,
  output logic [2:0][CRD_DATA_W-1:0]         credit_data_class,
  output logic [2:0][CRD_DATA_W-1:0]         credit_data_replay,

  // TLPs that have left
  input  logic                               done_valid,
  input  logic [1:0]                         done_cls,
  input  logic [TLP_CRD_W-1:0]               done_credits,

  output logic                               ing_fc_valid,
  output logic [1:0]                         ing_fc_cls,
  output logic [4:0]                         ing_fc_data
);

  // north edge registers
  logic [2:0]  return_hdr;
  logic [23:0] return_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_hdr  <= '0;
      return_data <= '0;
    end else begin
      return_hdr  <= crd_hdr;
      return_data <= crd_data;
    end
  end

  // counters; every sum is formed before the release decides, which then
  // only selects one
  logic [2:0][CRD_HDR_W-1:0]  hdr_taken;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      credit_hdr_kept[c]    = credit_hdr[c] + CRD_HDR_W'(return_hdr[c]);
      hdr_taken[c]          = credit_hdr_kept[c] - CRD_HDR_W'(1);
      credit_data_kept[c]   = credit_data[c] + CRD_DATA_W'(return_data[8*c +: 8]);
      credit_data_class[c]  = credit_data_kept[c] - CRD_DATA_W'(class_credits[c]);
      credit_data_replay[c] = credit_data_kept[c] - CRD_DATA_W'(replay_credits[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_hdr  <= '0;
      credit_data <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        credit_hdr[c] <= release_take[c] ? hdr_taken[c] : credit_hdr_kept[c];
        if (!release_take[c])
          credit_data[c] <= credit_data_kept[c];
        else if (release_from_replay[c])
          credit_data[c] <= credit_data_replay[c];
        else
          credit_data[c] <= credit_data_class[c];
      end
    end
  end

  // flow-control returns to the link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_fc_valid <= 1'b0;
      ing_fc_cls   <= '0;
      ing_fc_data  <= '0;
    end else begin
      ing_fc_valid <= done_valid;
      if (done_valid) begin
        ing_fc_cls  <= done_cls;
        ing_fc_data <= done_credits;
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
      for (int c = 0; c < 3; c++) begin
        assert (!release_take[c] || (credit_hdr[c] != '0 && credit_data[c] >= CRD_DATA_W'(release_from_replay[c]
                                                                                     ? replay_credits[c]
                                                                                     : class_credits[c])))
          else $error("egress credits of class %0d below zero", c);
        assert ({1'b0, credit_hdr[c]} + (CRD_HDR_W + 1)'(return_hdr[c]) <= (CRD_HDR_W + 1)'(255))
          else $error("egress header credits of class %0d above 255", c);
        assert ({1'b0, credit_data[c]} + (CRD_DATA_W + 1)'(return_data[8*c +: 8]) <= (CRD_DATA_W + 1)'(4095))
          else $error("egress data credits of class %0d above 4095", c);
      end
    end
  end

endmodule
