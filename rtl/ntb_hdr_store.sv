module ntb_hdr_store
  import ntb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               phase_odd,

  // writes, odd cycles; a hit is written translated
  input  logic                               write_valid,
  input  logic [SLOT_W-1:0]                  write_slot,
  input  logic [255:0]                       write_header,
  input  logic                               write_translate,
  input  logic [TR_PAGE_W-1:0]               write_page,
  input  logic [RID_W-1:0]                   write_rid,

  // reads, even cycles: egress and the lookup of untranslated heads
  input  logic                               egress_request,
  input  logic [SLOT_W-1:0]                  egress_slot,
  output logic                               egress_grant,
  input  logic                               lookup_request,
  input  logic [SLOT_W-1:0]                  lookup_slot,
  output logic                               lookup_grant,

  output logic [255:0]                       read_data
);

  // alternate the two readers when both ask
  logic lookup_turn;

  always_comb begin
    lookup_grant = !phase_odd && lookup_request && (!egress_request || lookup_turn);
    egress_grant = !phase_odd && egress_request && !lookup_grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_turn <= 1'b0;
    else if (!phase_odd && lookup_request && egress_request)
      lookup_turn <= !lookup_turn;
  end

  logic [255:0] write_data;

  assign write_data = write_translate ? translate_header(write_header, write_page, write_rid) : write_header;

  ntb_sram_64x256 u_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          ((write_valid && phase_odd) || lookup_grant || egress_grant),
    .we          (write_valid && phase_odd),
    .addr        (phase_odd ? write_slot : (lookup_grant ? lookup_slot : egress_slot)),
    .wdata       (write_data),
    .rdata       (read_data)
  );

  // The checks start once a reset has acted, because a random power-up state proves nothing. Only the
  // assertions read this flag.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(write_valid && !phase_odd))
        else $error("header write in a read phase");
    end
  end

endmodule
