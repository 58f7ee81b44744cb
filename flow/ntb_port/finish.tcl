set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_RESULTS)/eco/ntb_port.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_values

# Plain fillers of each threshold close every row, so that a gap takes the implant of the cells beside it. Decap
# cells placed after routing can come too near the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect
check_supplies

set dir [stage_dir final]
write_db $dir/ntb_port.odb
write_def $dir/ntb_port.def
write_verilog $dir/ntb_port.v

# one rules file serves every corner of the kit
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/ntb_port.spef
foreach corner $corners {
  read_spef -corner $corner $dir/ntb_port.spef
}
report_stage_timing final
foreach corner $corners {
  foreach side {max min} {
    puts "final: $corner $side [format %.1f [sta::worst_slack -$side -corner $corner]]"
  }
}
