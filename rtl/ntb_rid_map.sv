module ntb_rid_map (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [1:0]  ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [1:0]  sel,
  output logic [31:0] rdata
);

  logic [31:0] kind_rdata [2];

  // entries 0 to 255 for requests, 256 to 511 for completions
  for (genvar k = 0; k < 2; k++) begin : g_kind
    ntb_sram_256x32 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (ce[k]),
      .we          (we),
      .addr        (addr),
      .wdata       (wdata),
      .rdata       (kind_rdata[k])
    );
  end

  assign rdata = (kind_rdata[0] & {32{sel[0]}}) | (kind_rdata[1] & {32{sel[1]}});

endmodule
