include = ["signoff/ntb_port.limits.toml", "signoff/ntb_port.common.toml", "signoff/ntb_port.modes.toml"]
name = "ntb_port_ido"
design = "build/ido/src/designs/ntb_port.json"

[files]
synth = "build/ido/ntb_port/synth/ntb_port.v"
def = "build/ido/ntb_port/final/ntb_port.def"
gds = "build/ido/ntb_port/final/ntb_port.gds"

# The ECO revision is made once on the base's routed database (flow/ntb_port/ido.tcl). Every start cell keeps its
# place; spare cells of the base that the patch takes keep their place and footprint and change only threshold
# voltage. New cells are the patch's (eco_cell_*) that no spare within reach could take, and those that timing repair
# adds.
[frozen]
start = "build/ntb_port/final/ntb_port.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_release.shared_bus*", "u_release.bus_shared*", "u_egress.bypass_word*"]
reason = "the 18 new registers that no spare flop within reach could take (bypass_word, bypass_words[2:1], shared_bus and bus_shared) are new sinks of existing clock leaf buffers, each in an existing scan chain; the other 4 (head_bypass, bypass_words[0], retire_pending and posted_right) stand on spare flops of the base, which were sinks already"

# the requirements' bound on the late change
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 150
