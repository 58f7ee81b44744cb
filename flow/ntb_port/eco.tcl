set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_RESULTS)/route/ntb_port.odb
set_dont_use $dont_use
# Hold on the extracted routes is padded with the kit's delay cells but the weakest, which broke the slew limit
# where it drove an SRAM input.
unset_dont_use {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set ::clock_tree_built 1
read_constraints [write_repair_sdc $::env(FLOW_SDC) [stage_dir eco]/repair.sdc $early_inputs]
set_wire_values
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_RESULTS)/route/ntb_port.spef
}
report_stage_timing eco before
report_worst_slack -min -digits 1 >> [stage_dir eco]/before_timing.rpt

# hold on the extracted routes, with the margin of the earlier stages
set count_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file [stage_dir eco]/congestion.rpt
puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - $count_before}] cells added"

detailed_route -output_drc [stage_dir eco]/drc.rpt -droute_end_iter 64 -verbose 1
set violations [regexp -all -line {^\s*violation type:} [read_file_text [stage_dir eco]/drc.rpt]]
puts "eco: $violations violations after detailed routing"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [stage_dir eco]/ntb_port.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

global_connect
check_supplies
save_stage eco
report_stage_timing eco
report_worst_slack -min -digits 1 >> [stage_dir eco]/timing.rpt
foreach corner $corners {
  report_checks -path_delay min -corner $corner -digits 1 -format full_clock_expanded > [stage_dir eco]/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_dir eco]/limits.rpt
