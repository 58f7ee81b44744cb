module ntb_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The SRAM's clock pin draws the same energy at every edge, accessed or not, so the clock reaches it only in
  // cycles that access it, and in scan shift like every clock gate. A cycle without access leaves the SRAM as it was
  // either way, and its read data holds the last word read, where the SRAM's model turns it unknown.
  logic ram_clk;

  ntb_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gclk        (ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
