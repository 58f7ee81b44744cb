module ntb_data_buf
  import ntb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               phase_odd,

  // data beats from the parser
  input  logic                               beat_valid,
  input  logic                               beat_high,
  input  logic [WORD_W-1:0]                  beat_addr,
  input  logic [1:0]                         beat_cls,
  input  logic                               beat_complete,
  input  logic [255:0]                       beat_data,

  // NP word of a newly allocated slot
  input  logic                               np_clear_valid,
  input  logic [3:0]                         np_clear_index,

  // reads, odd cycles
  input  logic                               read_valid,
  input  logic [WORD_W-1:0]                  read_addr,
  output logic [511:0]                       read_data,

  // words written
  output logic [WORD_W-1:0]                  p_written,
  output logic [WORD_W-1:0]                  cpl_written,
  output logic [NP_WORDS-1:0]                np_written
);

  // staging by half, one beat each
  logic [1:0]              stage_valid;
  logic [1:0][WORD_W-1:0]  stage_addr;
  logic [1:0][1:0]         stage_cls;
  logic [1:0]              stage_complete;
  logic [1:0][255:0]       stage_data;
  logic [1:0]              stage_load;
  logic [1:0]              stage_write;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic         gated_clk;
    logic [255:0] data_q;

    assign stage_data[h] = data_q;

    assign stage_load[h]  = beat_valid && beat_high == h[0];
    assign stage_write[h] = stage_valid[h] && !phase_odd;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[h]    <= 1'b0;
        stage_addr[h]     <= '0;
        stage_cls[h]      <= '0;
        stage_complete[h] <= 1'b0;
      end else if (stage_load[h]) begin
        stage_valid[h]    <= 1'b1;
        stage_addr[h]     <= beat_addr;
        stage_cls[h]      <= beat_cls;
        stage_complete[h] <= beat_complete;
      end else if (stage_write[h]) begin
        stage_valid[h] <= 1'b0;
      end
    end

    ntb_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[h] || !rst_n),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n)
        data_q <= '0;
      else
        data_q <= beat_data;
    end

    // two 256x128 per half; writes on even cycles, reads on odd
    for (genvar m = 0; m < 2; m++) begin : g_ram
      ntb_sram_256x128 u_ram (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (stage_write[h] || (read_valid && phase_odd)),
        .we          (stage_write[h]),
        .addr        (phase_odd ? read_addr : stage_addr[h]),
        .wdata       (stage_data[h][128*m +: 128]),
        .rdata       (read_data[256*h + 128*m +: 128])
      );
    end
  end

  // completed words: in ring order for posted and completions
  logic [1:0] p_done;
  logic [1:0] cpl_done;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      p_done[h]   = stage_write[h] && stage_complete[h] && stage_cls[h] == CLS_P;
      cpl_done[h] = stage_write[h] && stage_complete[h] && stage_cls[h] == CLS_CPL;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_written   <= '0;
      cpl_written <= '0;
    end else begin
      p_written   <= p_written + WORD_W'(p_done[0]) + WORD_W'(p_done[1]);
      cpl_written <= cpl_written + WORD_W'(cpl_done[0]) + WORD_W'(cpl_done[1]);
    end
  end

  for (genvar n = 0; n < NP_WORDS; n++) begin : g_np
    logic done_here;

    always_comb begin
      done_here = 1'b0;
      for (int h = 0; h < 2; h++)
        if (stage_write[h] && stage_complete[h] && stage_cls[h] == CLS_NP
            && stage_addr[h] == WORD_W'(NP_WORD_BASE + n))
          done_here = 1'b1;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        np_written[n] <= 1'b0;
      else if (done_here)
        np_written[n] <= 1'b1;
      else if (np_clear_valid && np_clear_index == 4'(n))
        np_written[n] <= 1'b0;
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
      for (int h = 0; h < 2; h++)
        assert (!(stage_load[h] && stage_valid[h] && !stage_write[h]))
          else $error("data staging of half %0d overwritten before its write", h);
      assert (!(read_valid && !phase_odd))
        else $error("data read in a write phase");
    end
  end

endmodule
