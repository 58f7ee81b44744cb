#!/usr/bin/env python3
"""Freeze the partition RTL of one commit as the cycle-match reference."""

import argparse
import json
import pathlib
import re
import subprocess
import sys

COMMIT = "b14a510"
DESIGN = "designs/ntb_port.json"


def show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"make_reference: cannot read {path} at {commit}: {result.stderr.strip()}")
    return result.stdout


EGRESS_OUTPUT_SIGNALS = """  logic                 in_payload;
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
"""

EGRESS_OUTPUT_SEQUENCE = """  // output sequence: header, then low and high beats of each word

  always_comb begin
    egress_free = !egr_valid || egr_ready;
    send_header = egress_free && !in_payload && queue_header_valid;
    send_spill  = egress_free && in_payload && spill_valid;
    send_word   = egress_free && in_payload && !spill_valid && queue_word_valid;
    spill_load  = send_word && queue_word_has_high;
    egress_load = send_header || send_spill || send_word;
  end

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

      if (egress_free)
        egr_valid <= egress_load;
      if (send_header) begin
        egr_sop         <= 1'b1;
        egr_eop         <= queue_header_eop;
        in_payload      <= !queue_header_eop;
        current_cls     <= queue_header_cls;
        current_credits <= queue_header_credits;
        current_slot    <= queue_header_slot;
      end else if (send_spill) begin
        egr_sop    <= 1'b0;
        egr_eop    <= spill_eop;
        in_payload <= !spill_eop;
      end else if (send_word) begin
        egr_sop    <= 1'b0;
        egr_eop    <= queue_word_low_eop;
        in_payload <= !queue_word_low_eop;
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

  ntb_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (egress_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    if (!rst_n)
      egr_data <= '0;
    else if (send_header)
      egr_data <= queue_header;
    else if (send_spill)
      egr_data <= spill;
    else
      egr_data <= queue_word[255:0];
  end

"""

EGRESS_OUTPUT_STAGE = """  // Output sequence: header, then low and high beats of each word. A beat is sent into the output stage, the egress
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

"""

# Corrections made to the design after the reference was frozen, applied to the reference alike. Each names a file,
# the text it replaces, which must occur exactly once, and the new text.
CORRECTIONS = [
    # a read never passes an earlier posted request on its RO bit (PCIe ordering rule B2a)
    ("rtl/ntb_release.sv",
     """    class_ready[CLS_NP]   = class_valid[CLS_NP] && !class_untranslated[CLS_NP]
                         && (class_clear[CLS_NP] || (class_ro[CLS_NP] && cfg_ro_enable));
    replay_ready[CLS_NP]  = replay_valid[CLS_NP] && replay_filled[CLS_NP]
                         && (replay_clear[CLS_NP] || (replay_ro[CLS_NP] && cfg_ro_enable));
""",
     """    class_ready[CLS_NP]   = class_valid[CLS_NP] && !class_untranslated[CLS_NP] && class_clear[CLS_NP];
    replay_ready[CLS_NP]  = replay_valid[CLS_NP] && replay_filled[CLS_NP] && replay_clear[CLS_NP];
"""),
    # each class list's tail starts on a slot of its own class, so that the first push of a class after reset does
    # not write the next pointer of posted slot 0
    ("rtl/ntb_order_lists.sv",
     """      list_tail          <= '0;
""",
     """      for (int c = 0; c < 3; c++)
        list_tail[c] <= SLOT_W'(SLOT_BASE[c]);
"""),
    # each capture register of egress takes a returning read also in the cycle in which it sends its content, so
    # that a TLP that ends on the other memory phase loses no cycle (one beat per cycle at every payload size);
    # the output sequence's signals are declared ahead of the capture logic that reads them
    ("rtl/ntb_egress.sv",
     "  // output sequence: header, then low and high beats of each word\n" + EGRESS_OUTPUT_SIGNALS,
     "  // output sequence: header, then low and high beats of each word\n"),
    ("rtl/ntb_egress.sv",
     "  // header fetch, one read in flight\n",
     "  // output sequence (below); the capture registers read when it sends\n" + EGRESS_OUTPUT_SIGNALS
     + "\n  // header fetch, one read in flight\n"),
    ("rtl/ntb_egress.sv",
     """    header_capture = header_pending && !queue_header_valid;
""",
     """    // the capture register takes a returning read when it is empty or sends its header at this edge
    header_capture = header_pending && (!queue_header_valid || send_header);
"""),
    ("rtl/ntb_egress.sv",
     """    word_capture    = word_pending && !queue_word_valid;
""",
     """    // the capture register takes a returning read when it is empty or sends its low beat at this edge
    word_capture    = word_pending && (!queue_word_valid || send_word);
"""),
    # egress sends each beat into an output stage of the egress register and a skid register behind it, which
    # alone reads egr_ready, so that the capture registers, the fetches and the command pop do not depend on it
    ("rtl/ntb_egress.sv", EGRESS_OUTPUT_SEQUENCE, EGRESS_OUTPUT_STAGE),
]


def correct(sources):
    for path, old, new in CORRECTIONS:
        count = sources[path].count(old)
        if count != 1:
            sys.exit(f"make_reference: a correction of {path} matches {count} times")
        sources[path] = sources[path].replace(old, new)


def is_shared(name):
    return name.startswith("ntb_sram_") or name == "ntb_clock_gate"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--commit", default=COMMIT)
    parser.add_argument("--out", default="tb/ref")
    args = parser.parse_args()

    files = json.loads(show(args.commit, DESIGN))["files"]
    sources = {path: show(args.commit, path) for path in files}
    correct(sources)

    # modules of the partition, without the package and the shared wrappers
    renamed = {}
    for path, text in sources.items():
        declared = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
        if len(declared) > 1:
            sys.exit(f"make_reference: {path} declares {len(declared)} modules")
        if declared and not is_shared(declared[0]):
            renamed[declared[0]] = path
    if "ntb_port" not in renamed:
        sys.exit("make_reference: ntb_port not found")

    pattern = re.compile(r"\b(" + "|".join(sorted(renamed, key=len, reverse=True)) + r")\b")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*_ref.sv"):
        old.unlink()

    for name, path in sorted(renamed.items()):
        body = pattern.sub(lambda match: match.group(1) + "_ref", sources[path])
        corrected = " with the corrections of make_reference.py" if any(entry[0] == path for entry in CORRECTIONS) else ""
        header = (f"// generated by tests/cycle_match/make_reference.py from {path} at commit {args.commit}"
                  f"{corrected}; do not edit\n")
        (out / f"{name}_ref.sv").write_text(header + body)
        print(f"{out / (name + '_ref.sv')} from {path}")


if __name__ == "__main__":
    main()
