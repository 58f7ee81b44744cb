set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/ntb_port/place/ntb_port.def"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set flow_dir [expr {[info exists ::env(CHECK_FLOW)] ? $::env(CHECK_FLOW) : "flow/ntb_port"}]

source [file join [file dirname [info script]] floorplan_common.tcl]

if {![file exists $def]} {
  result layout 0 "$def is missing"
  finish
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set die [$block getDieArea]
lassign [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
          [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] die_x0 die_y0 die_x1 die_y1
set die_middle [expr {($die_x0 + $die_x1) / 2}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization: standard cells with taps, no fill or decap, over the core less the SRAMs
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# The routed partition is held within a point of 54%. The clock tree, hold buffers and later repairs still add about
# a tenth to the placed cell area, so a placed partition is held between 54/1.25 and 54.
set range [dict get {placed {43.2 54.0} routed {53.0 55.0}} $stage]
result utilization [expr {$utilization >= [lindex $range 0] && $utilization <= [lindex $range 1]}] \
  [format "%.1f%% (%.0f um2 of cells over %.0f um2), range %s" $utilization $cell_area \
     [expr {$core_area - $macro_area}] $range]

# SRAMs: data SRAMs in a west stack turned R180 and an east stack mirrored MX, each flush with its edge, and the
# header SRAM mirrored MX in the spine
set data_rams {}
set header_rams {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend data_rams $inst }
    fakeram7_64x256 { lappend header_rams $inst }
    default { result macros 0 "[$inst getName] is an unexpected [[$inst getMaster] getName]" }
  }
}
result macro_count [expr {[llength $data_rams] == 4 && [llength $header_rams] == 1}] \
  "[llength $data_rams] fakeram_256x128 and [llength $header_rams] fakeram7_64x256"

set stacks {west 0 east 0}
foreach inst $data_rams {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set side [expr {($x0 + $x1) / 2 < $die_middle ? "west" : "east"}]
  dict incr stacks $side
  set orient [$inst getOrient]
  set want [dict get {west R180 east MX} $side]
  set flush [expr {$side eq "west" ? abs($x0 - $die_x0) < 0.001 : abs($x1 - $die_x1) < 0.001}]
  set facing [pin_side $inst]
  set spine [dict get {west east east west} $side]
  set read_north [expr {[bus_centre_y $inst rd_out] > [bus_centre_y $inst wd_in]}]
  result "orientation [$inst getName]" \
    [expr {$orient eq $want && $flush && $facing eq $spine && $read_north}] \
    "$side stack, $orient (want $want), flush $flush, pins face $facing (want $spine), read data north $read_north"
}
result stacks [expr {[dict get $stacks west] == 2 && [dict get $stacks east] == 2}] "west and east: $stacks"

foreach inst $header_rams {
  set orient [$inst getOrient]
  set read_north [expr {[bus_centre_y $inst rd_out] > [bus_centre_y $inst wd_in]}]
  result "orientation [$inst getName]" [expr {$orient eq "MX" && $read_north}] \
    "$orient (want MX), read data north $read_north"
}

# keep-outs: no cell within 2 um of an SRAM, and none within 10 um of the header SRAM's pin edge
set keepout 2.0
set header_channel 10.0
set worst_gap 1e9
set worst_cell ""
set channel_cells 0
foreach ram $header_rams {
  lassign [box_um [$ram getBBox]] x0 y0 x1 y1
  switch [pin_side $ram] {
    west { set channel [list [expr {$x0 - $header_channel}] $y0 $x0 $y1] }
    east { set channel [list $x1 $y0 [expr {$x1 + $header_channel}] $y1] }
    south { set channel [list $x0 [expr {$y0 - $header_channel}] $x1 $y0] }
    north { set channel [list $x0 $y1 $x1 [expr {$y1 + $header_channel}]] }
    default { set channel [list $x0 $y0 $x1 $y1] }
  }
  set header_channel_box $channel
}
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach ram $macros {
    set gap [box_gap $box [box_um [$ram getBBox]]]
    if {$gap < $worst_gap} {
      set worst_gap $gap
      set worst_cell [$inst getName]
    }
  }
  if {[info exists header_channel_box]} {
    lassign $box x0 y0 x1 y1
    lassign $header_channel_box cx0 cy0 cx1 cy1
    if {$x1 > $cx0 && $x0 < $cx1 && $y1 > $cy0 && $y0 < $cy1} {
      incr channel_cells
    }
  }
}
result keepout [expr {$worst_gap >= $keepout - 0.001}] \
  [format "nearest cell %.3f um from an SRAM (%s), at least %.1f" $worst_gap $worst_cell $keepout]
result header_channel [expr {[info exists header_channel_box] && $channel_cells == 0}] \
  "$channel_cells cells within $header_channel um of the header SRAM's pin edge"

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# pins: every signal port fixed on its edge, the clock in the middle of the south edge
set south_patterns {ing_* mreq_* mfill_* cfg_* rst_n scan_* clk}
set north_patterns {egr_* crd_*}
set misplaced {}
set loose {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set want ""
  foreach pattern $south_patterns {
    if {[string match $pattern $name]} { set want south }
  }
  foreach pattern $north_patterns {
    if {[string match $pattern $name]} { set want north }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ne "FIRM"} {
    lappend loose $name
  }
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  set side ""
  if {abs($y0 - $die_y0) < 0.001} { set side south }
  if {abs($y1 - $die_y1) < 0.001} { set side north }
  if {abs($x0 - $die_x0) < 0.001} { set side west }
  if {abs($x1 - $die_x1) < 0.001} { set side east }
  if {$want eq "" || $side ne $want} {
    set found [expr {$side eq "" ? "no edge" : $side}]
    set wanted [expr {$want eq "" ? "no port of that name" : $want}]
    lappend misplaced "$name on $found, want $wanted"
  }
  if {$name eq "clk"} {
    set clock_x [expr {($x0 + $x1) / 2}]
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  "$pin_count signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"
result pins_fixed [expr {$pin_count > 0 && [llength $loose] == 0}] \
  "[llength $loose] of $pin_count signal pins not fixed [lrange $loose 0 4]"
result clock_pin [expr {[info exists clock_x] && abs($clock_x - $die_middle) <= 1.0}] \
  [expr {[info exists clock_x] ? [format "clk at x %.3f, middle %.3f" $clock_x $die_middle] : "clk not found"}]

# routing layers: nothing above M6 in the layout, and the flow's settings end at M6
set top_layer M6
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
result layout_layers [expr {[llength $high] == 0}] "[llength $high] shapes above $top_layer [lrange $high 0 3]"

lassign [flow_layer_settings $flow_dir $top_layer] settings bad_settings
result flow_layers [expr {$settings > 0 && [llength $bad_settings] == 0}] \
  "$settings set_routing_layers lines in $flow_dir, [llength $bad_settings] beyond $top_layer $bad_settings"

# scan: every register a scan flop, eight chains from scan_in to scan_out, every enable on scan_en
set scan_flops {}
set plain {}
set gates {}
foreach inst $cells {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDFH* $name]} {
    lappend scan_flops $inst
  } elseif {[string match ICG* $name]} {
    lappend gates $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
result scan_flops [expr {[llength $scan_flops] > 0 && [llength $plain] == 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] registers without scan [lrange $plain 0 3]"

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
result scan_enable [expr {$missing == 0}] \
  "$missing of [llength $scan_flops] scan flops and [llength $gates] clock gates have SE off scan_en"

set chains 8
set lengths {}
set visited {}
set chain_errors {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_errors "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {1} {
    lassign [net_loads $net] loads ports
    set next {}
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 1} {
      set flop [lindex $next 0]
      if {[dict exists $visited [$flop getName]]} {
        lappend chain_errors "chain $chain meets [$flop getName] twice"
        break
      }
      dict set visited [$flop getName] $chain
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend chain_errors "chain $chain ends at [$flop getName] with QN open"
        break
      }
      continue
    }
    if {[llength $next] > 1} {
      lappend chain_errors "chain $chain forks into [llength $next] flops"
    } elseif {[lsearch -exact $ports "scan_out\[$chain\]"] < 0} {
      lappend chain_errors "chain $chain ends after $length flops short of scan_out\[$chain\] ($ports)"
    }
    break
  }
  lappend lengths $length
}
# Spare flops join the chains when they are stitched again after the tree, so before it they may stand apart,
# their scan input tied low.
set unchained 0
set spares_apart 0
foreach inst $scan_flops {
  if {[dict exists $visited [$inst getName]]} {
    continue
  }
  set si_net [[$inst findITerm SI] getNet]
  if {$stage eq "placed" && [string match spare_* [$inst getName]] && $si_net ne "NULL" &&
      [string match spare_low_* [$si_net getName]]} {
    incr spares_apart
  } else {
    incr unchained
  }
}
set balanced [expr {[llength $lengths] == $chains &&
                    [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
result scan_chains [expr {[llength $chain_errors] == 0 && $unchained == 0 && $balanced}] \
  "lengths $lengths, $unchained scan flops on no chain, $spares_apart spare flops to join after the tree [lrange $chain_errors 0 3]"

finish
