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

# global route, which stops on overflow
set_global_routing_layer_adjustment M2-M6 0.25
set congestion [stage_dir route]/congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_stage_timing route global
report_worst_slack -min -digits 1 >> [stage_dir route]/global_timing.rpt

# setup and hold on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_stage_timing route repaired
report_worst_slack -min -digits 1 >> [stage_dir route]/repaired_timing.rpt

# ASAP7's technology LEF has no antenna rules, so no diodes are placed
check_antennas

detailed_route -output_drc [stage_dir route]/drc.rpt -droute_end_iter 64 -verbose 1

# timing on the extracted routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [stage_dir route]/ntb_port.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_stage_timing route detailed
report_worst_slack -min -digits 1 >> [stage_dir route]/detailed_timing.rpt

# Whatever the extracted routes still miss is repaired on them and routed again in place.
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  global_route -start_incremental
  repair_timing -setup
  repair_timing -hold -hold_margin 5
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
  detailed_route -output_drc [stage_dir route]/drc.rpt -droute_end_iter 64 -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
set violations [regexp -all -line {^\s*violation type:} [read_file_text [stage_dir route]/drc.rpt]]
puts "route: $violations violations after detailed routing"

global_connect
check_supplies
save_stage route
report_stage_timing route
report_worst_slack -min -digits 1 >> [stage_dir route]/timing.rpt
foreach corner $corners {
  report_checks -path_delay min -corner $corner -digits 1 -format full_clock_expanded > [stage_dir route]/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_dir route]/limits.rpt
