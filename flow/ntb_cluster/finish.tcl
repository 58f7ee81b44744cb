set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_RESULTS)/route/ntb_cluster.odb
set ::clock_tree_built 1
set_mode func
read_constraints $::env(FLOW_SDC)
read_shift_mode
set_wire_values

# The partitions' own wiring is in their SPEF, which flat timing reads once for each copy.
finish_layout

# the delay cells by what they pad, for the hold record
count_hold_cells [stage_dir final]/hold_cells.rpt
