module ntb_desc_mem (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [7:0]   ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  input  logic [7:0]   sel,
  output logic [127:0] rdata
);

  logic [127:0] bank_rdata [8];

  // one bank per window, addressed by function
  for (genvar b = 0; b < 8; b++) begin : g_bank
    ntb_sram_256x128 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (ce[b]),
      .we          (we),
      .addr        (addr),
      .wdata       (wdata),
      .rdata       (bank_rdata[b])
    );
  end

  // sel is the bank read in the previous cycle; unread banks give zero
  always_comb begin
    rdata = '0;
    for (int b = 0; b < 8; b++)
      rdata = rdata | (bank_rdata[b] & {128{sel[b]}});
  end

endmodule
