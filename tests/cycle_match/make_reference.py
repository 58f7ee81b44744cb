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
