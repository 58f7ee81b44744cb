set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/ntb_cluster/place/ntb_cluster.def"}]
set partition_lef [expr {[info exists ::env(CHECK_PARTITION_LEF)] ? $::env(CHECK_PARTITION_LEF) :
                         "build/ntb_port/views/ntb_port.lef"}]
set flow_dir [expr {[info exists ::env(CHECK_FLOW)] ? $::env(CHECK_FLOW) : "flow/ntb_cluster"}]

source [file join [file dirname [info script]] floorplan_common.tcl]

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc union_box {insts} {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst $insts {
    lassign [box_um [$inst getBBox]] a b c d
    set x0 [expr {min($x0, $a)}]
    set y0 [expr {min($y0, $b)}]
    set x1 [expr {max($x1, $c)}]
    set y1 [expr {max($y1, $d)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

foreach file [list $def $partition_lef] {
  if {![file exists $file]} {
    result layout 0 "$file is missing"
    finish
  }
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $partition_lef
read_def $def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

set partitions {}
set banks {}
set maps {}
set cells {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ntb_port { lappend partitions $inst }
    fakeram_256x128 { lappend banks $inst }
    fakeram7_256x32 { lappend maps $inst }
    default {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        result macros 0 "[$inst getName] is an unexpected [[$inst getMaster] getName]"
      } else {
        lappend cells $inst
      }
    }
  }
}
set partitions [lsort -command compare_names $partitions]

# outline: a rectangle of about 2:1
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
set aspect [expr {$width / $height}]
result outline [expr {$aspect >= 1.9 && $aspect <= 2.1}] \
  [format "%.3f by %.3f um, %.3f:1, range 1.9 to 2.1" $width $height $aspect]

# partitions: four in one row at full height, u_port0 and u_port1 west of the column and u_port2 and u_port3 east
set names [lmap inst $partitions {$inst getName}]
set partition_ok [expr {$names eq {u_port0 u_port1 u_port2 u_port3}}]
set partition_rows {}
foreach inst $partitions {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set master [$inst getMaster]
  set full [expr {abs(($y1 - $y0) - [$master getHeight] / $dbu) < 0.001}]
  if {[$inst getOrient] ne "R0" || !$full || ![$inst isFixed]} {
    set partition_ok 0
  }
  lappend partition_rows [list [$inst getName] $y0 $y1 [$inst getOrient]]
}
set bottoms [lsort -unique -real [lmap row $partition_rows {lindex $row 1}]]
set partition_y0 [lindex $bottoms 0]
result partitions [expr {$partition_ok && [llength $bottoms] == 1}] "$partition_rows"

lassign [union_box [concat $banks $maps]] column_x0 column_y0 column_x1 column_y1
set row [list]
foreach inst $partitions {
  lappend row [concat [$inst getName] [box_um [$inst getBBox]]]
}
set row [linsert $row 2 [list column $column_x0 $column_y0 $column_x1 $column_y1]]
set ordered [expr {[llength $partitions] == 4}]
set gaps {}
for {set index 1} {$index < [llength $row]} {incr index} {
  set west [lindex $row [expr {$index - 1}]]
  set east [lindex $row $index]
  set gap [expr {[lindex $east 1] - [lindex $west 3]}]
  if {$gap < 0} {
    set ordered 0
  }
  lappend gaps [list [lindex $west 0] [lindex $east 0] [format %.3f $gap]]
}
set widest [tcl::mathfunc::max {*}[lmap gap $gaps {lindex $gap 2}]]
result row_order $ordered "west to east: [lmap item $row {lindex $item 0}]"

# Channels between the partitions and the column are at most 12 um, and plain: no cell stands in them.
set channel_cells {}
foreach gap $gaps {
  set west [lsearch -inline -index 0 $row [lindex $gap 0]]
  set east [lsearch -inline -index 0 $row [lindex $gap 1]]
  set cx0 [lindex $west 3]
  set cx1 [lindex $east 1]
  set cy0 [lindex [lindex $row 0] 2]
  set cy1 [lindex [lindex $row 0] 4]
  foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x1 > $cx0 && $x0 < $cx1 && $y1 > $cy0 && $y0 < $cy1} {
      lappend channel_cells [$inst getName]
    }
  }
}
result channels [expr {$widest <= 12.0 && [llength $channel_cells] == 0}] \
  "widest $widest um, at most 12, [llength $channel_cells] cells in them [lrange $channel_cells 0 3], $gaps"

# south channel and north strip
set partition_y1 [lindex [lindex $partition_rows 0] 2]
set south [expr {$partition_y0 - $die_y0}]
set north [expr {$die_y1 - $partition_y1}]
result south_channel [expr {$south >= 22.0 && $south <= 26.0}] [format "%.2f um, range 22 to 26" $south]
result north_strip [expr {$north >= 7.0 && $north <= 10.0}] [format "%.2f um, range 7 to 10" $north]

# Column: four stacks of two descriptor SRAMs, pins facing two logic strips of at least 16 um, write and address pins
# facing south. The west stack of each pair is turned R180 and the east one mirrored MX.
set column_width [expr {$column_x1 - $column_x0}]
result column_width [expr {$column_width >= 95.0 && $column_width <= 110.0}] \
  [format "%.3f um, range 95 to 110" $column_width]

set stacks {}
foreach inst $banks {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  dict lappend stacks [format %.3f $x0] $inst
}
set stack_x [lsort -real [dict keys $stacks]]
set stack_ok [expr {[llength $banks] == 8 && [llength $stack_x] == 4}]
set stack_detail {}
set index 0
foreach x $stack_x {
  set members [dict get $stacks $x]
  set want [lindex {R180 MX R180 MX} $index]
  set facing [lindex {east west east west} $index]
  lassign [union_box $members] sx0 sy0 sx1 sy1
  set height 0.0
  foreach inst $members {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set height [expr {$height + $y1 - $y0}]
    set read_north [expr {[bus_centre_y $inst rd_out] > [bus_centre_y $inst wd_in]}]
    set address_south [expr {[bus_centre_y $inst addr_in] < [bus_centre_y $inst wd_in]}]
    if {[$inst getOrient] ne $want || [pin_side $inst] ne $facing || !$read_north || !$address_south} {
      set stack_ok 0
      lappend stack_detail "[$inst getName] [$inst getOrient] pins [pin_side $inst]"
    }
  }
  # the two SRAMs of a stack stand one row apart, at least, on their placement grid
  set gap [expr {$sy1 - $sy0 - $height}]
  if {[llength $members] != 2 || $gap < 0.27 - 0.001 || $gap >= 0.54} {
    set stack_ok 0
    lappend stack_detail "stack at $x holds [llength $members] SRAMs, not one row apart"
  }
  incr index
}
result stacks $stack_ok "stacks at x $stack_x [lrange $stack_detail 0 3]"

set strips {}
if {[llength $stack_x] == 4} {
  foreach {west east} {0 1 2 3} {
    set west_box [union_box [dict get $stacks [lindex $stack_x $west]]]
    set east_box [union_box [dict get $stacks [lindex $stack_x $east]]]
    lappend strips [list [lindex $west_box 2] [lindex $east_box 0]]
  }
}
set strip_widths [lmap strip $strips {format %.3f [expr {[lindex $strip 1] - [lindex $strip 0]}]}]
result strips [expr {[llength $strips] == 2 && [tcl::mathfunc::min {*}$strip_widths] >= 16.0}] \
  "logic strips $strip_widths um wide, at least 16"

# requester-ID SRAMs upright, one in each strip
set map_ok [expr {[llength $maps] == 2}]
set map_detail {}
foreach inst $maps {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set inside 0
  foreach strip $strips {
    if {$x0 >= [lindex $strip 0] && $x1 <= [lindex $strip 1]} {
      incr inside
    }
  }
  set upright [expr {$y1 - $y0 > $x1 - $x0 && [pin_side $inst] in {west east}}]
  if {!$upright || $inside != 1} {
    set map_ok 0
  }
  lappend map_detail "[$inst getName] [$inst getOrient] upright $upright, in $inside strips"
}
result map_srams $map_ok $map_detail

# The APB block's registers stand at the column's south end, under the stacks, and the walker's in the column.
proc registers_outside {cells pattern x0 y0 x1 y1} {
  set count 0
  set outside {}
  foreach inst $cells {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    incr count
    lassign [box_um [$inst getBBox]] ix0 iy0 ix1 iy1
    if {$ix0 < $x0 || $ix1 > $x1 || $iy0 < $y0 || $iy1 > $y1} {
      lappend outside [$inst getName]
    }
  }
  return [list $count $outside]
}

set stack_bottom [tcl::mathfunc::min 1e9 {*}[lmap inst $banks {lindex [box_um [$inst getBBox]] 1}]]
lassign [registers_outside $cells u_apb_regs.* $column_x0 $partition_y0 $column_x1 $stack_bottom] apb_count apb_outside
result apb_block [expr {$apb_count > 0 && [llength $apb_outside] == 0}] \
  "[llength $apb_outside] of $apb_count APB registers outside the column's south end [lrange $apb_outside 0 3]"
lassign [registers_outside $cells u_walker.* $column_x0 $partition_y0 $column_x1 $die_y1] walker_count walker_outside
result walker [expr {$walker_count > 0 && [llength $walker_outside] == 0}] \
  "[llength $walker_outside] of $walker_count walker registers outside the column [lrange $walker_outside 0 3]"

# keep-out: no cell within 2 um of a macro, partitions included
set keepout 2.0
set worst_gap 1e9
set worst_cell ""
set macro_boxes [lmap inst [concat $partitions $banks $maps] {box_um [$inst getBBox]}]
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach macro_box $macro_boxes {
    set gap [box_gap $box $macro_box]
    if {$gap < $worst_gap} {
      set worst_gap $gap
      set worst_cell [$inst getName]
    }
  }
}
result keepout [expr {$worst_gap >= $keepout - 0.001}] \
  [format "nearest cell %.3f um from a macro (%s), at least %.1f" $worst_gap $worst_cell $keepout]

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Pins: ingress straight under the partition's pin of the same name, on its layer, egress and credits straight over
# theirs, APB, reset and scan on the west edge beside the south channel, and the clock at the south-west corner.
proc pin_layer {box_owner} {
  foreach geometry $box_owner {
    return [[$geometry getTechLayer] getName]
  }
  return ""
}

set misplaced {}
set loose {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ne "FIRM"} {
    lappend loose $name
  }
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set layer [pin_layer [[lindex $bpins 0] getBoxes]]
  if {[regexp {^(ing|egr|crd)([0-3])_(.*)$} $name -> prefix port field]} {
    set partition [$block findInst u_port$port]
    set iterm [expr {$partition eq "NULL" ? "NULL" : [$partition findITerm ${prefix}_$field]}]
    if {$iterm eq "NULL"} {
      lappend misplaced "$name has no partition pin"
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set partition_x [expr {($px0 + $px1) / 2}]
    set partition_layer [pin_layer [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]]
    set edge_y [expr {$prefix eq "ing" ? $die_y0 : $die_y1}]
    set side [expr {$prefix eq "ing" ? "south" : "north"}]
    if {abs($x - $partition_x) > 0.001 || $layer ne $partition_layer || ($y0 != $edge_y && $y1 != $edge_y)} {
      lappend misplaced [format "%s at %.3f on %s, want the %s edge at %.3f on %s" $name $x $layer $side \
                           $partition_x $partition_layer]
    }
  } elseif {$name eq "clk"} {
    if {hypot($x - $die_x0, $y - $die_y0) > 5.0 || ($y0 != $die_y0 && $x0 != $die_x0)} {
      lappend misplaced [format "clk at %.3f %.3f, want the south-west corner" $x $y]
    }
  } elseif {[regexp {^(apb_|scan_|test_mode|rst_n)} $name]} {
    if {$x0 != $die_x0 || $y1 > $partition_y0} {
      lappend misplaced [format "%s at %.3f %.3f, want the west edge below %.3f" $name $x $y $partition_y0]
    }
  } else {
    lappend misplaced "$name has no planned place"
  }
}
result pins [expr {$pin_count > 0 && [llength $misplaced] == 0}] \
  "$pin_count signal pins, [llength $misplaced] off their place [lrange $misplaced 0 3]"
result pins_fixed [expr {[llength $loose] == 0}] "[llength $loose] signal pins not fixed [lrange $loose 0 4]"

# Layers: signals and the top's own grid up to M7, supplies on M8 and M9, no top shape on M1 to M6 over a
# partition, and the flow's settings end at M7.
set signal_top [[$tech findLayer M7] getRoutingLevel]
set supply_top [[$tech findLayer M9] getRoutingLevel]
set partition_top [[$tech findLayer M6] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend high "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
set over_partitions {}
set supply_layers {}
set partition_boxes [lmap inst $partitions {box_um [$inst getBBox]}]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
      if {$level > $limit} {
        lappend high "[$net getName] on [$layer getName]"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        dict set supply_layers [$layer getName] 1
      }
      if {$level <= $partition_top} {
        lassign [box_um $box] x0 y0 x1 y1
        foreach partition_box $partition_boxes {
          lassign $partition_box px0 py0 px1 py1
          if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
            lappend over_partitions "[$net getName] on [$layer getName]"
            break
          }
        }
      }
    }
  }
}
result layout_layers [expr {[llength $high] == 0 && [dict exists $supply_layers M8] &&
                            [dict exists $supply_layers M9] && [llength $over_partitions] == 0}] \
  "[llength $high] shapes above their limit [lrange $high 0 3], supply layers [lsort [dict keys $supply_layers]],\
 [llength $over_partitions] top shapes on M1 to M6 over a partition [lrange $over_partitions 0 3]"

lassign [flow_layer_settings $flow_dir M7] settings bad_settings
result flow_layers [expr {$settings > 0 && [llength $bad_settings] == 0}] \
  "$settings set_routing_layers lines in $flow_dir, [llength $bad_settings] beyond M7 $bad_settings"

# Power: every M6 supply strap of every partition has a via up to the top's M7, and the M9 straps of each net stand
# at most 25 um apart from edge to edge, so that bumps on a 50 um pitch per rail can land on them.
set unjoined {}
set strap_count 0
foreach inst $partitions {
  lassign [box_um [$inst getBBox]] ix0 iy0 ix1 iy1
  foreach net {VDD VSS} {
    set vias {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        lappend vias [box_um $box]
      }
    }
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M6" || ([$geometry xMax] - [$geometry xMin]) / $dbu < 1.0} {
          continue
        }
        incr strap_count
        set sx0 [expr {$ix0 + [$geometry xMin] / $dbu}]
        set sx1 [expr {$ix0 + [$geometry xMax] / $dbu}]
        set sy0 [expr {$iy0 + [$geometry yMin] / $dbu}]
        set sy1 [expr {$iy0 + [$geometry yMax] / $dbu}]
        set joined 0
        foreach via $vias {
          lassign $via vx0 vy0 vx1 vy1
          if {$vx0 < $sx1 && $vx1 > $sx0 && $vy0 < $sy1 && $vy1 > $sy0} {
            set joined 1
            break
          }
        }
        if {!$joined} {
          lappend unjoined [format "%s %s at y %.3f" [$inst getName] $net $sy0]
        }
      }
    }
  }
}
result partition_supplies [expr {$strap_count > 0 && [llength $unjoined] == 0}] \
  "[llength $unjoined] of $strap_count partition M6 straps without a via [lrange $unjoined 0 3]"

set bump_detail {}
set bump_ok 1
foreach net {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lassign [box_um $box] x0 y0 x1 y1
        if {$y0 <= $die_y0 + 1.0 && $y1 >= $die_y1 - 1.0} {
          lappend centres [expr {($x0 + $x1) / 2}]
        }
      }
    }
  }
  set centres [lsort -real -unique $centres]
  if {[llength $centres] == 0} {
    set bump_ok 0
    lappend bump_detail "$net has no M9 strap across the die"
    continue
  }
  set widest [expr {max([lindex $centres 0] - $die_x0, $die_x1 - [lindex $centres end])}]
  for {set index 1} {$index < [llength $centres]} {incr index} {
    set widest [expr {max($widest, [lindex $centres $index] - [lindex $centres [expr {$index - 1}]])}]
  }
  if {$widest > 25.0} {
    set bump_ok 0
  }
  lappend bump_detail [format "%s %d straps, widest gap %.2f um" $net [llength $centres] $widest]
}
result bump_straps $bump_ok "[join $bump_detail {, }], at most 25"

# Scan: every register a scan flop but the reset synchronizers' stages, every enable on scan_en. The chains are
# stitched in a later stage.
set exempt {u_*_reset_sync.stage*}
set scan_flops {}
set plain {}
set kept {}
set gates {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master]} {
    set name [string map {\\ {}} [$inst getName]]
    if {[matches_any $name $exempt]} {
      lappend kept $name
    } else {
      lappend plain "$name ($master)"
    }
  }
}
result scan_flops [expr {[llength $scan_flops] > 0 && [llength $plain] == 0 && [llength $kept] == 12}] \
  "[llength $scan_flops] scan flops, [llength $plain] registers without scan [lrange $plain 0 3],\
 [llength $kept] synchronizer stages kept"

set enable [[$block findBTerm scan_en] getNet]
lassign [net_loads $enable] enable_loads enable_ports
set enabled {}
foreach iterm $enable_loads {
  dict set enabled "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}
set missing 0
foreach inst [concat $scan_flops $gates] {
  if {![dict exists $enabled "[$inst getName]/SE"]} {
    incr missing
  }
}
set partition_enables 0
foreach inst $partitions {
  if {[dict exists $enabled "[$inst getName]/scan_en"]} {
    incr partition_enables
  }
}
result scan_enable [expr {$missing == 0 && $partition_enables == 4}] \
  "$missing of [llength $scan_flops] scan flops and [llength $gates] clock gates have SE off scan_en,\
 $partition_enables of 4 partitions on scan_en"

finish
