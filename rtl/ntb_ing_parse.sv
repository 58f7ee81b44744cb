module ntb_ing_parse
  import ntb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               phase_odd,

  // ingress port
  input  logic                               ing_valid,
  output logic                               ing_ready,
  input  logic                               ing_sop,
  input  logic [255:0]                       ing_data,

  // non-posted slots given back by the release
  input  logic                               np_free_valid,
  input  logic [SLOT_W-1:0]                  np_free_slot,

  // data beats
  output logic                               beat_valid,
  output logic                               beat_high,
  output logic [WORD_W-1:0]                  beat_addr,
  output logic [1:0]                         beat_cls,
  output logic                               beat_complete,
  output logic [255:0]                       beat_data,
  output logic                               np_clear_valid,
  output logic [3:0]                         np_clear_index,

  // cache lookup port
  output logic                               lookup_valid,
  output logic [KEY_W-1:0]                   lookup_key,
  input  logic                               result_hit,
  input  logic                               result_wait,
  input  logic [ENTRY_W-1:0]                 result_entry,
  input  logic [TR_PAGE_W-1:0]               result_page,
  input  logic [RID_W-1:0]                   result_rid,

  // header write
  output logic                               write_valid,
  output logic [SLOT_W-1:0]                  write_slot,
  output logic [255:0]                       write_header,
  output logic                               write_translate,

  // arrivals into the lists
  output logic                               push_valid,
  output logic                               push_replay,
  output logic                               push_untranslated,
  output logic [1:0]                         push_cls,
  output logic [SLOT_W-1:0]                  push_slot,
  output logic [SEQ_W-1:0]                   push_pseq,
  output logic [SEQ_W-1:0]                   push_cseq,
  output logic                               push_ro,
  output logic [TLP_CRD_W-1:0]               push_credits,
  output logic [ENTRY_W-1:0]                 push_entry,
  input  logic [2:0]                         replay_free,
  input  logic [2:0]                         untranslated_any,

  // lookup of untranslated class heads
  input  logic [2:0]                         class_valid,
  input  logic [2:0]                         class_untranslated,
  input  logic [2:0][SLOT_W-1:0]             class_slot,
  output logic                               head_read_request,
  output logic [SLOT_W-1:0]                  head_read_slot,
  input  logic                               head_read_grant,
  input  logic [255:0]                       head_read_data,
  output logic                               move_valid,
  output logic [1:0]                         move_cls,
  output logic [ENTRY_W-1:0]                 move_entry,
  output logic                               move_filled,
  output logic [TR_PAGE_W-1:0]               move_page,
  output logic [RID_W-1:0]                   move_rid
);

  // port registers
  logic         in_valid;
  logic         in_sop;
  logic [255:0] in_data;
  logic         taken;

  assign taken = ing_valid && ing_ready;

  // no clock gate on a register that samples a primary input: a gated
  // flop may take a value driven at the same clock edge in simulation
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_data <= '0;
    else if (taken)
      in_data <= ing_data;
  end

  // header queue: one header waits here for its lookup and write cycles
  logic         queue_valid;
  logic         queue_looked;
  logic [255:0] queue_data;
  logic         queue_free;
  logic         queue_load;
  logic         in_stuck;
  logic         compare_in;
  logic         compare_queue;
  logic         queue_valid_next;
  logic         queue_looked_next;
  logic         queue_clk;

  always_comb begin
    queue_free        = !queue_valid || queue_looked;
    queue_load        = in_valid && in_sop && queue_free;
    in_stuck          = in_valid && in_sop && !queue_free;
    compare_queue     = !phase_odd && queue_valid && !queue_looked;
    compare_in        = !phase_odd && queue_load && !queue_valid;
    queue_valid_next  = queue_load || (queue_valid && !queue_looked);
    queue_looked_next = queue_load ? compare_in : compare_queue;
  end

  // ready is registered, so it looks one header ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid     <= 1'b0;
      in_sop       <= 1'b0;
      ing_ready    <= 1'b0;
      queue_valid  <= 1'b0;
      queue_looked <= 1'b0;
    end else begin
      if (taken) begin
        in_valid <= 1'b1;
        in_sop   <= ing_sop;
      end else if (!in_stuck) begin
        in_valid <= 1'b0;
      end
      ing_ready    <= !(queue_valid_next && !queue_looked_next && ((taken && ing_sop) || in_stuck));
      queue_valid  <= queue_valid_next;
      queue_looked <= queue_looked_next;
    end
  end

  ntb_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!rst_n)
      queue_data <= '0;
    else
      queue_data <= in_data;
  end

  // header fields
  logic [1:0]           in_cls;
  logic [TLP_CRD_W-1:0] in_credits;
  logic [3:0]           in_beats;
  logic [2:0]           in_words;

  always_comb begin
    in_cls     = in_data[H_CLS_LO +: 2];
    in_credits = data_credits(in_data[H_DATA], in_data[H_LEN_LO +: LEN_W]);
    in_beats   = data_beats(in_data[H_DATA], in_data[H_LEN_LO +: LEN_W]);
    in_words   = 3'((in_beats + 4'd1) >> 1);
  end

  // slots, words and sequence numbers
  logic [4:0]           p_slot_next;
  logic [4:0]           cpl_slot_next;
  logic [NP_SLOTS-1:0]  np_free;
  logic [3:0]           np_pick;
  logic [6:0]           p_word_next;
  logic [6:0]           cpl_word_next;
  logic [SEQ_W-1:0]     p_arr;
  logic [SEQ_W-1:0]     cpl_arr;
  logic [SLOT_W-1:0]    new_slot;
  logic [WORD_W-1:0]    new_word;

  always_comb begin
    np_pick = '0;
    for (int n = NP_SLOTS - 1; n >= 0; n--)
      if (np_free[n])
        np_pick = 4'(n);
    case (in_cls)
      CLS_NP: begin
        new_slot = SLOT_W'(NP_SLOT_BASE) + SLOT_W'(np_pick);
        new_word = WORD_W'(NP_WORD_BASE) + WORD_W'(np_pick);
      end
      CLS_CPL: begin
        new_slot = SLOT_W'(CPL_SLOT_BASE) + SLOT_W'(cpl_slot_next);
        new_word = WORD_W'(CPL_WORD_BASE) + WORD_W'(cpl_word_next);
      end
      default: begin
        new_slot = SLOT_W'(P_SLOT_BASE) + SLOT_W'(p_slot_next);
        new_word = WORD_W'(P_WORD_BASE) + WORD_W'(p_word_next);
      end
    endcase
  end

  assign np_clear_valid = queue_load && in_cls == CLS_NP;
  assign np_clear_index = np_pick;

  // queued header record
  logic [SLOT_W-1:0]    queue_slot;
  logic [1:0]           queue_cls;
  logic [SEQ_W-1:0]     queue_pseq;
  logic [SEQ_W-1:0]     queue_cseq;
  logic                 queue_ro;
  logic [TLP_CRD_W-1:0] queue_credits;

  // data beat addressing
  logic [WORD_W-1:0]    beat_word;
  logic                 beat_half;
  logic [3:0]           beats_left;
  logic [1:0]           beats_cls;
  logic [WORD_W-1:0]    next_word;

  always_comb begin
    next_word = beat_word + WORD_W'(1);
    if (beats_cls == CLS_P && beat_word == WORD_W'(P_WORD_BASE + P_WORDS - 1))
      next_word = WORD_W'(P_WORD_BASE);
    if (beats_cls == CLS_CPL && beat_word == WORD_W'(CPL_WORD_BASE + CPL_WORDS - 1))
      next_word = WORD_W'(CPL_WORD_BASE);
  end

  assign beat_valid    = in_valid && !in_sop;
  assign beat_high     = beat_half;
  assign beat_addr     = beat_word;
  assign beat_cls      = beats_cls;
  assign beat_complete = beat_half || beats_left == 4'd1;
  assign beat_data     = in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_slot_next   <= '0;
      cpl_slot_next <= '0;
      np_free       <= '1;
      p_word_next   <= '0;
      cpl_word_next <= '0;
      p_arr         <= '0;
      cpl_arr       <= '0;
      queue_slot    <= '0;
      queue_cls     <= '0;
      queue_pseq    <= '0;
      queue_cseq    <= '0;
      queue_ro      <= 1'b0;
      queue_credits <= '0;
      beat_word     <= '0;
      beat_half     <= 1'b0;
      beats_left    <= '0;
      beats_cls     <= '0;
    end else begin
      if (np_free_valid)
        np_free[4'(np_free_slot - SLOT_W'(NP_SLOT_BASE))] <= 1'b1;

      if (queue_load) begin
        queue_slot    <= new_slot;
        queue_cls     <= in_cls;
        queue_pseq    <= p_arr;
        queue_cseq    <= cpl_arr;
        queue_ro      <= in_data[H_RO];
        queue_credits <= in_credits;
        beat_word     <= new_word;
        beat_half     <= 1'b0;
        beats_left    <= in_beats;
        beats_cls     <= in_cls;
        case (in_cls)
          CLS_NP: begin
            np_free[np_pick] <= 1'b0;
          end
          CLS_CPL: begin
            cpl_slot_next <= (int'(cpl_slot_next) == CPL_SLOTS - 1) ? '0 : cpl_slot_next + 5'd1;
            cpl_word_next <= (int'(cpl_word_next) + int'(in_words) >= CPL_WORDS)
                           ? 7'(int'(cpl_word_next) + int'(in_words) - CPL_WORDS)
                           : cpl_word_next + 7'(in_words);
            cpl_arr       <= cpl_arr + SEQ_W'(1);
          end
          default: begin
            p_slot_next <= (int'(p_slot_next) == P_SLOTS - 1) ? '0 : p_slot_next + 5'd1;
            p_word_next <= p_word_next + 7'(in_words);
            p_arr       <= p_arr + SEQ_W'(1);
          end
        endcase
      end else if (beat_valid) begin
        beat_half  <= !beat_half;
        beats_left <= beats_left - 4'd1;
        if (beat_half)
          beat_word <= next_word;
      end
    end
  end

  // write cycle: the header of the previous even cycle's lookup
  logic may_park;

  always_comb begin
    may_park          = 1'b0;
    for (int c = 0; c < 3; c++)
      if (queue_cls == 2'(c))
        may_park = replay_free[c] && !untranslated_any[c];
    write_valid       = queue_valid && queue_looked;
    write_slot        = queue_slot;
    write_header      = queue_data;
    write_translate   = result_hit;
    push_valid        = write_valid;
    push_replay       = !result_hit && result_wait && may_park;
    push_untranslated = !result_hit && !(result_wait && may_park);
    push_cls          = queue_cls;
    push_slot         = queue_slot;
    push_pseq         = queue_pseq;
    push_cseq         = queue_cseq;
    push_ro           = queue_ro;
    push_credits      = queue_credits;
    push_entry        = result_entry;
  end

  // lookup of untranslated heads: read the header on an even cycle, take
  // its key on the odd one, compare on the next odd cycle and move on the
  // even cycle after, so ingress keeps every even lookup slot
  localparam logic [1:0] HEAD_IDLE = 2'd0;
  localparam logic [1:0] HEAD_READ = 2'd1;
  localparam logic [1:0] HEAD_KEY  = 2'd2;
  localparam logic [1:0] HEAD_LOOK = 2'd3;

  logic [1:0]       head_state;
  logic [1:0]       head_cls;
  logic [1:0]       head_turn;
  logic [KEY_W-1:0] head_key;
  logic [2:0]       head_candidate;
  logic [1:0]       head_pick;
  logic             head_found;
  logic             head_cls_free;

  // rotating choice among classes, from head_turn
  always_comb begin
    for (int c = 0; c < 3; c++)
      head_candidate[c] = class_valid[c] && class_untranslated[c] && replay_free[c];
    head_found     = 1'b0;
    head_pick      = '0;
    head_read_slot = class_slot[0];
    for (int k = 2; k >= 0; k--) begin
      for (int c = 0; c < 3; c++) begin
        if ((int'(head_turn) + k) % 3 == c && head_candidate[c]) begin
          head_found     = 1'b1;
          head_pick      = 2'(c);
          head_read_slot = class_slot[c];
        end
      end
    end
    head_cls_free = 1'b0;
    for (int c = 0; c < 3; c++)
      if (head_cls == 2'(c))
        head_cls_free = replay_free[c];
  end

  assign head_read_request = head_state == HEAD_IDLE && !phase_odd && head_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_state <= HEAD_IDLE;
      head_cls   <= '0;
      head_turn  <= '0;
      head_key   <= '0;
    end else begin
      case (head_state)
        HEAD_IDLE: begin
          if (head_read_grant) begin
            head_state <= HEAD_READ;
            head_cls   <= head_pick;
            head_turn  <= (head_pick == 2'd2) ? 2'd0 : head_pick + 2'd1;
          end
        end
        HEAD_READ: begin
          head_key   <= header_key(head_read_data);
          head_state <= HEAD_KEY;
        end
        HEAD_KEY: begin
          if (phase_odd)
            head_state <= HEAD_LOOK;
        end
        default: begin
          head_state <= HEAD_IDLE;
        end
      endcase
    end
  end

  always_comb begin
    move_valid  = head_state == HEAD_LOOK && (result_hit || result_wait) && head_cls_free;
    move_cls    = head_cls;
    move_entry  = result_entry;
    move_filled = result_hit;
    move_page   = result_page;
    move_rid    = result_rid;
  end

  // lookup port: ingress on even cycles, untranslated heads on odd ones
  always_comb begin
    if (phase_odd) begin
      lookup_valid = head_state == HEAD_KEY;
      lookup_key   = head_key;
    end else begin
      lookup_valid = compare_queue || compare_in;
      lookup_key   = compare_queue ? header_key(queue_data) : header_key(in_data);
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
      assert (!(taken && in_stuck))
        else $error("ingress beat taken over a waiting header");
      assert (!(queue_load && in_cls == CLS_NP && np_free == '0))
        else $error("non-posted header without a free slot");
      assert (!(beat_valid && beats_left == 4'd0))
        else $error("data beat beyond the header's length");
      assert (!(head_state == HEAD_READ && !phase_odd))
        else $error("head read out of phase");
    end
  end

endmodule
