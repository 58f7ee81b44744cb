set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_RESULTS)/place/ntb_port.odb
set_dont_use $dont_use
set sdc [write_repair_sdc $::env(FLOW_SDC) [stage_dir clock]/repair.sdc $early_inputs]
read_constraints $sdc
set_wire_values
set_routing_layers -signal M2-M6 -clock M4-M6

# a buffer at every port but the clock
buffer_ports -inputs -outputs
detailed_placement

# The tree's upper wires run on M5 and M6, whose resistance is a third of the platform's clock estimate.
set_wire_rc -clock -layer M5

set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set sram_clocks [detach_sram_clocks $clock_net {fakeram_256x128 fakeram7_64x256}]

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -sink_clustering_size 24 -sink_clustering_max_diameter 20

hang_sram_clocks $sram_clocks [clock_leaves $clock_net]
detailed_placement

# port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement
report_clock_latency -digits 1 > [stage_dir clock]/tree_latency.rpt
report_stage_timing clock tree
report_worst_slack -min -digits 1 >> [stage_dir clock]/tree_timing.rpt

repair_design
repair_timing -setup -setup_margin 10

# Hold is padded with the kit's delay cells, which the rule against thin cells bars elsewhere. The SRAM inputs alone
# need 50 ps each at every corner.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 12

# A hold cell can land on a long net, such as an address shared by a west and an east SRAM. The repair of its slew
# takes some of the hold slack back, so hold is repaired once more.
repair_design
repair_timing -hold -hold_margin 12
detailed_placement
check_placement

global_connect
check_supplies
estimate_parasitics -placement
save_stage clock
report_stage_timing clock
report_worst_slack -min -digits 1 >> [stage_dir clock]/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_dir clock]/limits.rpt
file delete [stage_dir clock]/latency.rpt
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1 >> [stage_dir clock]/latency.rpt
}
