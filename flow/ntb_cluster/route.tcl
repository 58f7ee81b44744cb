set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_RESULTS)/clock/ntb_cluster.odb
set_dont_use $dont_use
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set ::clock_tree_built 1
set_mode func
read_constraints [write_repair_sdc $::env(FLOW_SDC) [stage_dir route]/repair.sdc $early_inputs $scan_input_clocks \
  $scan_input_early]
read_shift_mode [stage_dir route]/shift_repair.sdc
set_wire_values
set_wire_rc -clock -layer M5

# The partitions route M1 to M6, so the top crosses them on M7 alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# The top has no hold stage of its own, so hold under 10 ps on the extracted routes is repaired here. By default the
# repair also pads ends that already meet the margin, and at the top those are the output ports that the partitions'
# egress registers drive: on the 1.2 GHz grade it put 2,073 delay cells on 64 ends under the margin, four on each of
# some 490 egr<p>_data outputs, which took their setup slack from +37 ps and more down to +1.4 ps. FLOW_HOLD_OPTIONS
# holds the layout tool's option that pads only the ends under the margin.
# Hold repair leaves the rst_n pin's trunk as it is (reset_trunk_nets, setup.tcl).
route_and_repair M2-M7 10 10 $::env(FLOW_HOLD_OPTIONS) reset_trunk_nets
