source [file join [file dirname [info script]] .. .. flow lib stage.tcl]

set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set sdc $::env(FLAT_SDC)
set corners {SS TT FF}

foreach path [list $top_netlist $partition_netlist $partition_spef $sdc] {
  if {![file readable $path]} {
    error "$path is missing"
  }
}
if {$top_spef ne "none" && ![file readable $top_spef]} {
  error "$top_spef is missing"
}
file delete -force $out_dir
file mkdir $out_dir
set_thread_count $::env(FLAT_THREADS)

# libraries at every corner
# The sequential views come from a copy whose clock gates have no condition on their clock arcs, so that registers
# behind a gate stay clocked while scan_en holds the gates open in shift.
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set gate_lib $::env(FLAT_LIBERTY)
set groups {SIMPLE 211120 INVBUF 220122 AO 211120 OA 211120}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach {group date} $groups {
      read_liberty -corner $corner [glob $kit_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    }
    read_liberty -corner $corner $gate_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # the SRAMs have a typical view only, read at every corner
  foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_256x32} {
    read_liberty -corner $corner $kit_lib/$sram.lib
  }
}

# both levels, flat
read_verilog $top_netlist
read_verilog $partition_netlist
link_design ntb_cluster
set partitions [lsort [lmap cell [get_cells -filter "ref_name == ntb_port" *] { get_full_name $cell }]]
if {$partitions ne {u_port0 u_port1 u_port2 u_port3}} {
  error "expected u_port0 to u_port3 of ntb_port, found '$partitions'"
}

# parasitics, one copy of the partition's per instance
if {$top_spef eq "none"} {
  puts "note: no parasitics for the top's nets"
} else {
  read_spef $top_spef
}
foreach partition $partitions {
  read_spef -path $partition $partition_spef
}
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt

# A driver whose net has no other pin, such as a spare full-adder output, needs no parasitics. A driver is partly
# annotated when some of its loads are not joined to it, as at a partition pin that only one level's SPEF reaches.
set missing {}
foreach kind {none part} {
  foreach level {top partitions} {
    dict set missing $kind $level 0
  }
}
set lines [split [read_file_text $out_dir/annotation.rpt] \n]
if {![string match "Found * unannotated drivers." [lindex $lines 0]]} {
  error "unread annotation report: [lindex $lines 0]"
}
set kind none
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {[string match "Found * partially unannotated drivers." $name]} {
    set kind part
    continue
  }
  if {$name eq ""} {
    continue
  }
  set level [expr {[regexp {^u_port\d/} $name] ? "partitions" : "top"}]
  set pin [get_pins -quiet $name]
  if {$kind eq "none" && [llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
      continue
    }
  }
  dict set missing $kind $level [expr {[dict get $missing $kind $level] + 1}]
}
if {$kind ne "part"} {
  error "the annotation report has no count of partly annotated drivers"
}

# constraints of the top, after the tree
set ::clock_tree_built 1
read_constraints [list $sdc]
set_propagated_clock [all_clocks]

# The header SRAM exists only inside the partitions, so the top's constraints do not derate it. It has a typical view
# only and gets the same 10% as the other SRAMs.
set header_sram [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 $header_sram
set_timing_derate -late -cell_delay 1.10 $header_sram

# session facts
set facts [open $out_dir/session.tsv w]
puts $facts "mode\t$mode"
puts $facts "sdc\t$sdc"
puts $facts "top_netlist\t$top_netlist"
puts $facts "top_spef\t$top_spef"
puts $facts "partition_netlist\t$partition_netlist"
puts $facts "partition_spef\t$partition_spef"
puts $facts "partitions\t$partitions"
puts $facts "corners\t$corners"
puts $facts "threads\t[thread_count]"
puts $facts "instances\t[llength [get_cells -hierarchical *]]"
foreach kind {none part} {
  foreach level {top partitions} {
    puts $facts "unannotated_${kind}_$level\t[dict get $missing $kind $level]"
  }
}
close $facts

# every endpoint, and the worst paths in full
foreach {check side scene} {setup max SS hold min SS hold min FF setup max TT hold min TT setup max FF} {
  report_checks -path_delay $side -scenes $scene -format end -group_path_count 10000000 -digits 2 \
    > $out_dir/${check}_${scene}.end
  report_checks -path_delay $side -scenes $scene -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 > $out_dir/${check}_${scene}.rpt
}

# paths across a partition's pins, in either direction
set boundary [get_pins [lmap partition $partitions { string cat $partition /* }]]
foreach {check side scene} {setup max SS hold min SS hold min FF} {
  report_checks -path_delay $side -scenes $scene -through $boundary -format end -group_path_count 10000000 \
    -digits 2 > $out_dir/crossing_${check}_${scene}.end
  report_checks -path_delay $side -scenes $scene -through $boundary -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $out_dir/crossing_${check}_${scene}.rpt
}

# clock arrival at every register and SRAM of the core clock
report_clock_latency -digits 2 > $out_dir/clock_latency.rpt
set arrivals [open $out_dir/clock_arrivals.tsv w]
puts $arrivals "pin\tmaster\tlevel\tcorner\tearly\tlate"
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set master [get_property [get_property $pin instance] ref_name]
  set level [expr {[regexp {^(u_port\d)/} $name -> partition] ? $partition : "top"}]
  foreach corner $corners {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "no rising arrival of clk at $name at $corner: $text"
    }
    puts $arrivals "$name\t$master\t$level\t$corner\t$early\t$late"
  }
}
close $arrivals
puts "flat timing of $mode written to $out_dir"
