# Global route, repair on the global routes, detailed route, and one more repair round on the extracted routes where
# setup misses or hold is under hold_floor. The routing layers are set by the caller; layers names the signal layers
# for the global router's adjustment. hold_options go to each hold repair. kept_nets, if given, is a command that
# returns the names of nets that hold repair must leave as they are; it is called before each hold repair.
proc route_and_repair {layers hold_floor hold_margin {hold_options {}} {kept_nets {}}} {
  global platform_dir
  set name [[ord::get_db_block] getName]

  # global route, which stops on overflow
  set_global_routing_layer_adjustment $layers 0.25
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
  report_hold_classes [stage_dir route]/hold_classes.rpt 10
  repair_hold_keeping 10 $hold_options $kept_nets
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
  set spef [stage_dir route]/$name.spef
  write_spef $spef
  foreach scene [timing_scenes] {
    read_spef -corner $scene $spef
  }
  report_stage_timing route detailed
  report_worst_slack -min -digits 1 >> [stage_dir route]/detailed_timing.rpt

  # Whatever the extracted routes still miss is repaired on them and routed again in place.
  if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $hold_floor} {
    report_hold_classes [stage_dir route]/detailed_hold_classes.rpt $hold_margin
    global_route -start_incremental
    repair_timing -setup
    repair_hold_keeping $hold_margin $hold_options $kept_nets
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion
    detailed_route -output_drc [stage_dir route]/drc.rpt -droute_end_iter 64 -verbose 1
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach scene [timing_scenes] {
      read_spef -corner $scene $spef
    }
  }
  set violations [regexp -all -line {^\s*violation type:} [read_file_text [stage_dir route]/drc.rpt]]
  puts "route: $violations violations after detailed routing"

  global_connect
  check_supplies
  save_stage route
  report_stage_timing route
  report_worst_slack -min -digits 1 >> [stage_dir route]/timing.rpt
  foreach scene [timing_scenes] {
    report_checks -path_delay min -corner $scene -digits 1 -format full_clock_expanded \
      > [stage_dir route]/hold_$scene.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_dir route]/limits.rpt
}

# Plain fillers of each threshold close every row, so that a gap takes the implant of the cells beside it. Decap
# cells placed after routing can come too near the wires. The final layout is written with its parasitics.
proc finish_layout {} {
  global platform_dir
  set name [[ord::get_db_block] getName]

  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement
  global_connect
  check_supplies

  set dir [stage_dir final]
  write_db $dir/$name.odb
  write_def $dir/$name.def
  write_verilog $dir/$name.v

  # one rules file serves every corner of the kit
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $dir/$name.spef
  foreach scene [timing_scenes] {
    read_spef -corner $scene $dir/$name.spef
  }
  report_stage_timing final
  foreach scene [timing_scenes] {
    foreach side {max min} {
      puts "final: $scene $side [format %.1f [sta::worst_slack -$side -corner $scene]]"
    }
  }
}
