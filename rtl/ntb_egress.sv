module ntb_egress
  import ntb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               phase_odd,

  // released TLPs
  input  logic                               release_valid,
  input  logic [1:0]                         release_cls,
  input  logic                               release_replay,
  input  logic [SLOT_W-1:0]                  release_slot,
  input  logic [TLP_CRD_W-1:0]               release_credits,
  input  logic [TR_PAGE_W-1:0]               release_page,
  input  logic [RID_W-1:0]                   release_rid,
  output logic                               egress_room,

  // header reads, even cycles
  output logic                               header_request,
  output logic [SLOT_W-1:0]                  header_slot,
  input  logic                               header_grant,
  input  logic [255:0]                       header_data,

  // data reads, odd cycles
  output logic                               data_read_valid,
  output logic [WORD_W-1:0]                  data_read_addr,
  input  logic [511:0]                       data_read_data,
  input  logic [WORD_W-1:0]                  p_written,
  input  logic [WORD_W-1:0]                  cpl_written,
  input  logic [NP_WORDS-1:0]                np_written,

  // egress port
  output logic                               egr_valid,
  input  logic                               egr_ready,
  output logic                               egr_sop,
  output logic                               egr_eop,
  output logic [255:0]                       egr_data,

  // TLP fully taken
  output logic                               done_valid,
  output logic [1:0]                         done_cls,
  output logic [TLP_CRD_W-1:0]               done_credits,
  output logic [SLOT_W-1:0]                  done_slot
);

  // release commands, two entries
  logic [1:0][SLOT_W-1:0]    command_slot;
  logic [1:0][1:0]           command_cls;
  logic [1:0][TLP_CRD_W-1:0] command_credits;
  logic [1:0]                command_replay;
  logic [1:0][TR_PAGE_W-1:0] command_page;
  logic [1:0][RID_W-1:0]     command_rid;
  logic [1:0]                command_header_done;
  logic [1:0]                command_count;
  logic                      command_head;
  logic                      command_tail;
  logic                      command_pop;

  assign egress_room = command_count != 2'd2;

  for (genvar e = 0; e < 2; e++) begin : g_command
    logic                 push_here;
    logic                 gated_clk;
    logic [TR_PAGE_W-1:0] page_q;
    logic [RID_W-1:0]     rid_q;

    logic entry_free;

    // a free entry follows the release outputs, so the gate does not wait
    // for the release decision
    assign entry_free      = command_tail == e[0] && command_count != 2'd2;
    assign push_here       = release_valid && command_tail == e[0];
    assign command_page[e] = page_q;
    assign command_rid[e]  = rid_q;

    ntb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_free || !rst_n),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        page_q <= '0;
        rid_q  <= '0;
      end else begin
        page_q <= release_page;
        rid_q  <= release_rid;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        command_slot[e]    <= '0;
        command_cls[e]     <= '0;
        command_credits[e] <= '0;
        command_replay[e]  <= 1'b0;
      end else if (push_here) begin
        command_slot[e]    <= release_slot;
        command_cls[e]     <= release_cls;
        command_credits[e] <= release_credits;
        command_replay[e]  <= release_replay;
      end
    end
  end

  // output sequence (below); the capture registers read when it sends
  logic                 in_payload;
  logic [255:0]         spill;
  logic                 spill_valid;
  logic                 spill_eop;
  logic                 egress_free;
  logic                 send_header;
  logic                 send_spill;
  logic                 send_word;
  logic                 spill_load;
  logic                 egress_load;
  logic [1:0]           current_cls;
  logic [TLP_CRD_W-1:0] current_credits;
  logic [SLOT_W-1:0]    current_slot;
  logic                 spill_clk;
  logic                 egress_clk;

  // header fetch, one read in flight
  logic       header_pending;
  logic       header_index;
  logic       fetch_index;
  logic       header_capture;
  logic       queue_header_valid;

  always_comb begin
    fetch_index    = command_header_done[command_head] ? !command_head : command_head;
    header_request = !phase_odd && command_count != 2'd0
                  && (!command_header_done[command_head]
                      || (command_count == 2'd2 && !command_header_done[!command_head]));
    header_slot    = command_slot[fetch_index];
    // the capture register takes a returning read when it is empty or sends its header at this edge
    header_capture = header_pending && (!queue_header_valid || send_header);
  end

  // data fetch for the oldest command
  logic [3:0]           head_beats;
  logic [2:0]           head_words;
  logic [2:0]           word_index;
  logic [WORD_W-1:0]    p_read;
  logic [WORD_W-1:0]    cpl_read;
  logic [6:0]           cpl_index;
  logic                 word_available;
  logic                 word_pending;
  logic                 word_capture;
  logic                 queue_word_valid;
  logic                 word_last;
  logic [3:0]           np_index;

  always_comb begin
    head_beats     = 4'((command_credits[command_head] + TLP_CRD_W'(1)) >> 1);
    head_words     = 3'((head_beats + 4'd1) >> 1);
    np_index       = 4'(command_slot[command_head] - SLOT_W'(NP_SLOT_BASE));
    word_last      = word_index + 3'd1 == head_words;
    case (command_cls[command_head])
      CLS_NP: begin
        data_read_addr = WORD_W'(NP_WORD_BASE) + WORD_W'(np_index);
        word_available = np_written[np_index];
      end
      CLS_CPL: begin
        data_read_addr = WORD_W'(CPL_WORD_BASE) + WORD_W'(cpl_index);
        word_available = cpl_written != cpl_read;
      end
      default: begin
        data_read_addr = WORD_W'(P_WORD_BASE) + WORD_W'(p_read[6:0]);
        word_available = p_written != p_read;
      end
    endcase
    data_read_valid = phase_odd && command_count != 2'd0 && word_index != head_words && word_available;
    // the capture register takes a returning read when it is empty or sends its low beat at this edge
    word_capture    = word_pending && (!queue_word_valid || send_word);
    command_pop     = command_count != 2'd0
                   && (command_header_done[command_head] || (header_capture && header_index == command_head))
                   && (word_index == head_words || (word_capture && word_last));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_count       <= '0;
      command_head        <= 1'b0;
      command_tail        <= 1'b0;
      command_header_done <= '0;
      header_pending      <= 1'b0;
      header_index        <= 1'b0;
      word_pending        <= 1'b0;
      word_index          <= '0;
      p_read              <= '0;
      cpl_read            <= '0;
      cpl_index           <= '0;
    end else begin
      command_count <= command_count + 2'(release_valid) - 2'(command_pop);
      if (release_valid) begin
        command_tail                      <= !command_tail;
        command_header_done[command_tail] <= 1'b0;
      end
      if (command_pop)
        command_head <= !command_head;

      header_pending <= header_grant;
      if (header_grant)
        header_index <= fetch_index;
      if (header_capture)
        command_header_done[header_index] <= 1'b1;

      word_pending <= data_read_valid;
      if (word_capture) begin
        word_index <= word_index + 3'd1;
        if (command_cls[command_head] == CLS_P)
          p_read <= p_read + WORD_W'(1);
        if (command_cls[command_head] == CLS_CPL) begin
          cpl_read  <= cpl_read + WORD_W'(1);
          cpl_index <= (int'(cpl_index) == CPL_WORDS - 1) ? '0 : cpl_index + 7'd1;
        end
      end
      if (command_pop)
        word_index <= '0;
    end
  end

  // capture registers beside the memories
  logic [255:0]         queue_header;
  logic                 queue_header_eop;
  logic [1:0]           queue_header_cls;
  logic [TLP_CRD_W-1:0] queue_header_credits;
  logic [SLOT_W-1:0]    queue_header_slot;
  logic [511:0]         queue_word;
  logic                 queue_word_low_eop;
  logic                 queue_word_has_high;
  logic                 queue_word_high_eop;
  logic                 header_clk;
  logic                 word_clk;

  ntb_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_capture || !rst_n),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!rst_n)
      queue_header <= '0;
    else if (command_replay[header_index])
      queue_header <= translate_header(header_data, command_page[header_index], command_rid[header_index]);
    else
      queue_header <= header_data;
  end

  ntb_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_capture || !rst_n),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n)
      queue_word <= '0;
    else
      queue_word <= data_read_data;
  end

  // Output sequence: header, then low and high beats of each word. A beat is sent into the output stage, the egress
  // register and a skid register behind it, whenever the skid register is empty. The output stage alone reads
  // egr_ready, so the capture registers, the fetches and the command pop depend on registered state only.
  logic stage_free;
  logic beat_send;
  logic beat_sop;
  logic beat_eop;
  logic skid_valid;

  always_comb begin
    stage_free  = !skid_valid;
    send_header = stage_free && !in_payload && queue_header_valid;
    send_spill  = stage_free && in_payload && spill_valid;
    send_word   = stage_free && in_payload && !spill_valid && queue_word_valid;
    spill_load  = send_word && queue_word_has_high;
    beat_send   = send_header || send_spill || send_word;
    beat_sop    = !in_payload;
    beat_eop    = !in_payload ? queue_header_eop : spill_valid ? spill_eop : queue_word_low_eop;
    // the egress register takes the skid register's beat, or else the beat sent, when it is empty or sends
    egress_free = !egr_valid || egr_ready;
    egress_load = egress_free && (skid_valid || beat_send);
  end

  // skid register: the beat sent in a cycle in which the egress register holds
  logic [255:0]         skid;
  logic                 skid_sop;
  logic                 skid_eop;
  logic [1:0]           skid_cls;
  logic [TLP_CRD_W-1:0] skid_credits;
  logic [SLOT_W-1:0]    skid_slot;
  logic                 skid_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_header_valid   <= 1'b0;
      queue_header_eop     <= 1'b0;
      queue_header_cls     <= '0;
      queue_header_credits <= '0;
      queue_header_slot    <= '0;
      queue_word_valid     <= 1'b0;
      queue_word_low_eop   <= 1'b0;
      queue_word_has_high  <= 1'b0;
      queue_word_high_eop  <= 1'b0;
      in_payload           <= 1'b0;
      spill_valid          <= 1'b0;
      spill_eop            <= 1'b0;
      skid_valid           <= 1'b0;
      egr_valid            <= 1'b0;
      egr_sop              <= 1'b0;
      egr_eop              <= 1'b0;
      current_cls          <= '0;
      current_credits      <= '0;
      current_slot         <= '0;
    end else begin
      if (header_capture) begin
        queue_header_valid   <= 1'b1;
        queue_header_eop     <= command_credits[header_index] == '0;
        queue_header_cls     <= command_cls[header_index];
        queue_header_credits <= command_credits[header_index];
        queue_header_slot    <= command_slot[header_index];
      end else if (send_header) begin
        queue_header_valid <= 1'b0;
      end

      if (word_capture) begin
        queue_word_valid    <= 1'b1;
        queue_word_low_eop  <= word_last && head_beats[0];
        queue_word_has_high <= !(word_last && head_beats[0]);
        queue_word_high_eop <= word_last && !head_beats[0];
      end else if (send_word) begin
        queue_word_valid <= 1'b0;
      end

      if (spill_load) begin
        spill_valid <= 1'b1;
        spill_eop   <= queue_word_high_eop;
      end else if (send_spill) begin
        spill_valid <= 1'b0;
      end

      if (beat_send)
        in_payload <= !beat_eop;

      if (egress_free)
        skid_valid <= 1'b0;
      else if (beat_send)
        skid_valid <= 1'b1;

      if (egress_free)
        egr_valid <= skid_valid || beat_send;
      if (egress_load) begin
        egr_sop <= skid_valid ? skid_sop : beat_sop;
        egr_eop <= skid_valid ? skid_eop : beat_eop;
      end
      // the TLP of the beat in the egress register, for the credits that its last beat returns
      if (egress_load && (skid_valid ? skid_sop : beat_sop)) begin
        current_cls     <= skid_valid ? skid_cls : queue_header_cls;
        current_credits <= skid_valid ? skid_credits : queue_header_credits;
        current_slot    <= skid_valid ? skid_slot : queue_header_slot;
      end
    end
  end

  ntb_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    if (!rst_n)
      spill <= '0;
    else
      spill <= queue_word[511:256];
  end

  ntb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((beat_send && !egress_free) || !rst_n),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid         <= '0;
      skid_sop     <= 1'b0;
      skid_eop     <= 1'b0;
      skid_cls     <= '0;
      skid_credits <= '0;
      skid_slot    <= '0;
    end else begin
      skid         <= !in_payload ? queue_header : spill_valid ? spill : queue_word[255:0];
      skid_sop     <= beat_sop;
      skid_eop     <= beat_eop;
      skid_cls     <= queue_header_cls;
      skid_credits <= queue_header_credits;
      skid_slot    <= queue_header_slot;
    end
  end

  ntb_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (egress_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (egress_clk)
  );

  // the gate opens only for a beat that is taken, so registered state alone selects it, without egr_ready
  always_ff @(posedge egress_clk) begin
    if (!rst_n)
      egr_data <= '0;
    else if (skid_valid)
      egr_data <= skid;
    else if (!in_payload)
      egr_data <= queue_header;
    else if (spill_valid)
      egr_data <= spill;
    else
      egr_data <= queue_word[255:0];
  end

  assign done_valid   = egr_valid && egr_ready && egr_eop;
  assign done_cls     = current_cls;
  assign done_credits = current_credits;
  assign done_slot    = current_slot;

  // The checks start once a reset has acted, because a random power-up state proves nothing. Only the
  // assertions read this flag.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(release_valid && command_count == 2'd2))
        else $error("release into a full egress queue");
      assert (!(data_read_valid && !phase_odd))
        else $error("data read in a write phase");
    end
  end

endmodule
