lassign $argv top out_dir sdc threads
set rtl_files [lrange $argv 4 end]

set platform [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set_thread_count $threads

# slow corner, LVT and SLVT
foreach vt {L SL} {
  set tag [dict get {L LVT SL SLVT} $vt]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
}

# the RTL's clock gate is an RVT cell
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# SRAMs last, since the first library sets the units
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $lib_dir/$sram.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_256x32} {
  read_lef $lef_dir/$sram.lef
}

# cells the layout flow also bars, flops without a scan twin, and RVT but for
# the instantiated clock gate
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SLVT counts as 40% larger than its LVT twin, so it is taken only where timing needs it
set_layout_estimate -figures {leak_price 0.4}

# registers pair by name and polarity with the RTL for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the partition is hardened and stands as a black box at the top
if {$top eq "ntb_cluster"} {
  read_rtl -top $top -blackbox ntb_port {*}$rtl_files
  set_reset_inputs {rst_n apb_presetn}
} else {
  read_rtl -top $top {*}$rtl_files
  set_reset_inputs rst_n
}

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the
# clock is taken to reach every register at once.
set_propagated_clock [all_clocks]

# clock gates stay, enabled or not
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Synthesis keeps the nets named one a line in the files that SYNTH_KEEP_NETS lists: the base revision's tap points
# for a late change, and an ECO's nets at which the change enters unchanged logic, so that the patch can take over
# the routed net that each of them replaces.
if {[info exists env(SYNTH_KEEP_NETS)] && $env(SYNTH_KEEP_NETS) ne ""} {
  set keep_names {}
  foreach keep_file $env(SYNTH_KEEP_NETS) {
    set channel [open $keep_file]
    foreach line [split [read $channel] \n] {
      set line [string trim $line]
      if {$line ne "" && ![string match #* $line]} { lappend keep_names $line }
    }
    close $channel
  }
  foreach name $keep_names {
    set nets [get_nets $name]
    if {[llength $nets] == 0} {
      puts "ERROR: no net $name to keep"
      exit 1
    }
    set_dont_touch $nets
  }
}

synthesize -stages $out_dir/stages

# every SRAM and partition of the level must survive, or nothing is written
set expected [dict get {
  ntb_port {fakeram_256x128 4 fakeram7_64x256 1}
  ntb_cluster {fakeram_256x128 8 fakeram7_256x32 2 ntb_port 4}
} $top]
dict for {macro count} $expected {
  set found [llength [get_cells -filter "ref_name == $macro" *]]
  if {$found != $count} {
    puts "ERROR: $found instances of $macro in $top, expected $count"
    exit 1
  }
}

# SLVT at most 35% of the standard cells
set slvt_limit 35.0
set standard 0
set slvt 0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} continue
  incr standard
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} { incr slvt }
}
set share [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]
set summary [format "cells %d slvt %d share %.1f%%" $standard $slvt $share]
puts $summary
set channel [open $out_dir/vt.txt w]
puts $channel $summary
close $channel
if {$share > $slvt_limit} {
  puts [format "ERROR: SLVT share %.1f%% is over %.0f%%" $share $slvt_limit]
  exit 1
}

write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 50 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_memories > $out_dir/memories.txt
write_register_record $out_dir/registers.tsv
