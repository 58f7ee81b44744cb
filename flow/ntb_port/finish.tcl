set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_RESULTS)/eco/ntb_port.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_values

finish_layout
