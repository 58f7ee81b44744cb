source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_RESULTS)/floorplan/ntb_cluster.odb
set_dont_use $dont_use
read_constraints $::env(FLOW_SDC)
set_wire_values

# The partitions route M1 to M6, so the top crosses them on M7 alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# a buffer at each port, placed in the channel between the pin and the partition
buffer_ports

# first placement to order the scan chains
global_placement -density 0.6
source [file join [file dirname [info script]] scan.tcl]
stitch_top_scan_chains 16 8

global_placement -timing_driven -routability_driven -density 0.6

# The fences have placed the APB block and the walker. They go before repair, whose buffers join no fence and would
# be pushed out of it, far from the cells they serve. Their boxes and registers are kept for the last legalization.
set fences {}
foreach region [[ord::get_db_block] getRegions] {
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set registers {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
      }
    }
  }
  lappend fences [list [$region getName] $boxes $registers]
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_stage_timing place legal

repair_timing -setup
detailed_placement

# Legalizing after repair can push a fenced register a row out of its fence. Each fence is made again for one more
# legalization, holding its registers and every cell that stands in it by then, so that the others stay where they are.
foreach fence $fences {
  lassign $fence name boxes registers
  set region [odb::dbRegion_create [ord::get_db_block] ${name}_last]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${name}_last]
  set members [dict create]
  foreach inst $registers {
    dict set members [$inst getName] $inst
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$bbox xMax] > $x0 && [$bbox xMin] < $x1 && [$bbox yMax] > $y0 && [$bbox yMin] < $y1} {
        dict set members [$inst getName] $inst
        break
      }
    }
  }
  dict for {inst_name inst} $members {
    $group addInst $inst
  }
  puts "place: fence $name made again with [dict size $members] cells"
}
detailed_placement
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

global_connect
check_placement
check_macros
check_supplies
estimate_parasitics -placement
check_unconstrained

save_stage place
report_stage_timing place

# Congestion estimate only; the routing stage routes afresh. The router writes the report only where it finds
# congestion, so an old one is removed first.
set congestion [stage_dir place]/congestion.rpt
file delete $congestion
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $congestion
set crowded [expr {[file exists $congestion] ? [regexp -all {violation type} [read_file_text $congestion]] : 0}]
puts "place: $crowded gcell edges over their adjusted capacity"
