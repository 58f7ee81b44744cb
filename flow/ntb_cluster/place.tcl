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

# The pin's fall must reach each port's egress synchronizer and its test-mode select, which drives the reset flop and
# the gate of egr<p>_valid, in the north strip over the port's partition within the rst_n bound less the output budget
# (doc/constraints.rst). Left to repair, the reset net's buffers ran east along the south channel, up the central
# column and back west along the north strip, 565 um and 13 buffers to the select of port 0, whose pin stands at the
# west end of the south channel; fed straight up from the south channel, port 3's select still lay behind 15 small
# buffers spaced 25 um along the channel, 303 ps of the 444 ps. So the pin drives a spine of its own along the south
# channel, one buffer below each port's synchronizer, and each of these a feed buffer whose net crosses the partition
# straight on M7, the one layer over it, to the select and a buffer beside the synchronizer that drives its flops.
# Spine and feed nets are left as they are by repair. The synchronizer's own buffer is not: in shift the tester drives
# rst_n past the synchronizer, and the flops' removal there needs delay that the gate's path must not take (R66).
# The select, which global placement may leave in the south channel, joins the synchronizer's flops. The core
# synchronizer stays on the pin's own net.

# The loads of a net and of the buffers below it, which timing-driven placement may already have put on it.
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[buffered_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# A buffer and the net it drives, named NAME and NAME_net: a netlist cannot give a cell and a wire one name.
proc reset_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

proc feed_north_resets {pin} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin_net [[$block findBTerm $pin] getNet]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set sync_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
  set loads [buffered_loads $pin_net]
  set old_nets {}
  set input $pin_net
  set spine_nets {}
  for {set port 0} {$port < 4} {incr port} {
    set flops {}
    set selects {}
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[string match "u_egr${port}_reset_sync.*" [$inst getName]]} {
        lappend flops $iterm
        continue
      }
      foreach load [buffered_loads [[net_driver_of $inst] getNet]] {
        set name [string map {\\ {}} [[$load getInst] getName]]
        if {[string first "egr_rst_n\[$port\]" $name] == 0} {
          lappend selects $iterm
          break
        }
      }
    }
    if {[llength $flops] != 2 || [llength $selects] == 0} {
      error "place: port $port's egress synchronizer takes [llength $flops] flops and [llength $selects] select pins from $pin"
    }
    set xs [lmap iterm $flops {lindex [inst_centre [$iterm getInst]] 0}]
    set ys [lmap iterm $flops {lindex [inst_centre [$iterm getInst]] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / 2.0)}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / 2.0)}]
    foreach inst [lsort -unique [lmap iterm $selects {$iterm getInst}]] {
      $inst setLocation $x $y
    }
    set south [[[$block findInst u_port$port] getBBox] yMin]
    set spine [reset_buffer ${pin}_spine$port $master $x [expr {$south / 3}] $input]
    set feed [reset_buffer ${pin}_feed$port $master $x [expr {2 * $south / 3}] $spine]
    set clear [reset_buffer ${pin}_sync$port $sync_master $x $y $feed]
    foreach iterm $flops {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect $clear
    }
    foreach iterm $selects {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect $feed
    }
    lappend spine_nets $spine $feed
    set input $spine
    puts "place: ${pin}_spine$port and ${pin}_feed$port at x [format %.1f [expr {double($x) / $dbu}]] um feed\
      [lmap iterm $selects {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] and ${pin}_sync$port,\
      which feeds [lmap iterm $flops {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]"
  }
  foreach net $spine_nets {
    set_dont_touch [get_nets [$net getName]]
  }
  puts "place: [remove_idle_buffers [lsort -unique $old_nets]] buffers of $pin left without a load removed"
}
feed_north_resets rst_n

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
