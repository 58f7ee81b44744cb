set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_RESULTS)/clock/ntb_port.odb
set_dont_use $dont_use
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set ::clock_tree_built 1
read_constraints [write_repair_sdc $::env(FLOW_SDC) [stage_dir route]/repair.sdc $early_inputs]
set_wire_values
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

# The hold stage that follows margins hold on the extracted routes, so only a miss is repaired here.
route_and_repair M2-M6 0 5
