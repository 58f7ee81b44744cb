module scan_shift_check #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // stream fed to every chain: zeros, one marker bit, zeros, then 0011 repeated
  localparam int FLUSH = 32;
  localparam int GAP = 16;
  localparam int PATTERN = 64;
  localparam int STREAM = FLUSH + 1 + GAP + PATTERN + 8;
  localparam int QUIET = 16;

  function automatic logic stream_bit(int index);
    if (index == FLUSH)
      return 1'b1;
    if (index > FLUSH + GAP && index <= FLUSH + GAP + PATTERN)
      return ((index - FLUSH - GAP - 1) % 4) >= 2;
    return 1'b0;
  endfunction

  logic history [CHAINS][$];
  int   length [CHAINS];
  int   limit;
  int   samples;
  bit   finished;

  // A chain of n flops shows stream bit i in sample i + n - 1, sample k being
  // taken after the k-th rising edge. The marker is the first known change
  // after QUIET known, equal samples, so the unknown start of a chain that has
  // not been flushed yet cannot be taken for it.
  function automatic int find_marker(int chain, int sample);
    logic settled;
    if (sample < QUIET || $isunknown(history[chain][sample]))
      return 0;
    settled = history[chain][sample - 1];
    if ($isunknown(settled))
      return 0;
    for (int back = 1; back <= QUIET; back++)
      if (history[chain][sample - back] !== settled)
        return 0;
    if (history[chain][sample] === settled)
      return 0;
    return sample - FLUSH + 1;
  endfunction

  initial begin
    if (!$value$plusargs("limit=%d", limit))
      limit = 40000;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = 0;

    // shift until every chain has returned the whole stream
    for (samples = 0; samples < limit && !finished; samples++) begin
      @(negedge clk);
      finished = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain].push_back(scan_out[chain]);
        if (length[chain] == 0 && samples >= FLUSH)
          length[chain] = find_marker(chain, samples);
        if (length[chain] == 0 || samples < length[chain] - 1 + STREAM)
          finished = 1'b0;
      end
      scan_in = {CHAINS{stream_bit(samples + 1)}};
    end
    $display("scan shift: %0d shift cycles", samples);

    // compare each chain with the stream and with its complement
    for (int chain = 0; chain < CHAINS; chain++) begin
      int same;
      int inverted;
      string polarity;
      if (length[chain] == 0) begin
        $display("scan chain %0d length none polarity none mismatches none", chain);
        continue;
      end
      same = 0;
      inverted = 0;
      for (int index = 0; index < STREAM; index++) begin
        logic seen;
        seen = history[chain][index + length[chain] - 1];
        same += (seen !== stream_bit(index));
        inverted += (seen !== !stream_bit(index));
      end
      polarity = same <= inverted ? "non-inverting" : "inverting";
      $display("scan chain %0d length %0d polarity %s mismatches %0d",
               chain, length[chain], polarity, same <= inverted ? same : inverted);
    end
    $display("scan shift end");
    $finish;
  end

endmodule
