# Left on the tree, an SRAM can end up on a branch of SRAMs alone, clocked apart from its registers. The SRAMs'
# clock pins are taken off before the tree and hung on it after. An SRAM behind a clock gate of its own (its
# wrapper's, which lets the clock through only in cycles that access it) is taken off and hung by that gate's clock
# pin, and the gate, which then drives the SRAM's clock pin alone, takes the master gate_master.
proc detach_sram_clocks {net masters {gate_master ""}} {
  set pins {}
  foreach master $masters {
    foreach inst [find_macros $master *] {
      set pin [$inst findITerm clk]
      set gate [sram_clock_gate $pin]
      if {$gate ne ""} {
        set pin [$gate findITerm CLK]
        if {$gate_master ne ""} {
          $gate swapMaster [[ord::get_db] findMaster $gate_master]
        }
      }
      if {[$pin getNet] ne $net} {
        error "clock: [$inst getName] is not clocked by [$net getName]"
      }
      $pin disconnect
      lappend pins $pin
    }
  }
  return $pins
}

# the clock gate that drives an SRAM's clock pin and nothing else, or "" where the pin is on a clock net of its own
proc sram_clock_gate {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  if {[llength [$net getITerms]] != 2} {
    error "clock: the gate [[$driver getInst] getName] drives more than the SRAM [[$pin getInst] getName]"
  }
  return [$driver getInst]
}

# ungated leaf buffers of the tree below a net, each with the net that feeds it
proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        lappend next $output
        foreach load [$output getITerms] {
          if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
            lappend leaves [list $net $inst]
            break
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $leaves] == 0} {
    error "clock: the tree below [$root getName] has no ungated leaf buffers"
  }
  return $leaves
}

# Each SRAM gets a leaf buffer of its own, fed from one level above the leaf buffer nearest to it. Its clock pin
# loads as much as 40 flops, and a buffer of its own keeps that load off its neighbours. Fed level with the leaves,
# an SRAM was clocked about 15 ps after the registers that launch its inputs, which then needed that much more hold
# padding on top of the SRAM's own 50 ps. An SRAM behind a clock gate of its own is hung by the gate, which takes
# the place of that buffer where placement put it.
proc hang_sram_clocks {pins leaves} {
  set block [ord::get_db_block]
  set sram_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
  set index 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net driver
      lassign [inst_centre $driver] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    lassign $best branch driver
    set above [[net_driver $branch] getInst]
    if {[string match BUF* [[$above getMaster] getName]]} {
      set branch [[$above findITerm A] getNet]
    }
    if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
      $pin connect $branch
      puts "clock: the gate [[$pin getInst] getName] on [$branch getName] near [$driver getName]"
      continue
    }
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
    $buffer setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts "clock: [[$pin getInst] getName] on [$branch getName] beside [$driver getName]"
    incr index
  }
}

# Port budgets count from the mean arrival of the built tree, so the constraints are read again before the repairs.
# more_modes, if given, is a command that reads further modes after them, so that the repairs see those too.
# kept_nets, if given, is a command that returns the names of nets that hold repair leaves as they are.
proc repair_after_tree {sdc {more_modes ""} {kept_nets ""}} {
  set ::clock_tree_built 1
  read_constraints $sdc
  if {$more_modes ne ""} {
    {*}$more_modes
  }
  estimate_parasitics -placement
  report_clock_latency -digits 1 > [stage_dir clock]/tree_latency.rpt
  report_stage_timing clock tree
  report_worst_slack -min -digits 1 >> [stage_dir clock]/tree_timing.rpt

  repair_design
  repair_timing -setup -setup_margin 10

  # Hold is padded with the kit's delay cells, which the rule against thin cells bars elsewhere. The SRAM inputs
  # alone need 50 ps each at every corner.
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  report_hold_classes [stage_dir clock]/hold_classes.rpt 12
  repair_hold_keeping 12 {} $kept_nets

  # A hold cell can land on a long net, such as an address shared by a west and an east SRAM. The repair of its
  # slew takes some of the hold slack back, so hold is repaired once more.
  repair_design
  repair_hold_keeping 12 {} $kept_nets
  detailed_placement
  check_placement

  global_connect
  check_supplies
  estimate_parasitics -placement
  save_stage clock
  report_stage_timing clock
  report_worst_slack -min -digits 1 >> [stage_dir clock]/timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_dir clock]/limits.rpt
  file delete [stage_dir clock]/latency.rpt
  foreach scene [timing_scenes] {
    report_clock_latency -scenes $scene -digits 1 >> [stage_dir clock]/latency.rpt
  }
}

# The clock gates come from the RTL as RVT cells, and the tree is built of SLVT buffers. Balanced at SS, a gated branch
# then came 25 to 30 ps ahead of the free branches at FF, where the RVT gate speeds up more than the buffers, and every
# path from a gated register to a free one or to an SRAM needed that much more hold padding. The gates take the
# tree's threshold.
proc match_clock_gates {vt} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICGx\w+_ASAP7_75t_)(R|L|SL)$} $master -> base current] && $current ne $vt} {
      $inst swapMaster [$db findMaster $base$vt]
      incr swapped
    }
  }
  puts "clock: $swapped clock gates moved to the $vt cells"
}

# The earliest and latest clock tree paths inside a partition, from its timing view at zero input slew, in ps.
proc view_clock_tree_paths {lib_file pin} {
  set text [read_file_text $lib_file]
  set at [string first "pin(\"$pin\")" $text]
  if {$at < 0} {
    error "clock: $lib_file has no pin $pin"
  }
  set found {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $type;"
    append pattern {\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+),}
    if {![regexp -start $at $pattern $text -> value]} {
      error "clock: $lib_file has no $type rise table on $pin"
    }
    lappend found $value
  }
  return $found
}

# The arrival of the rising clock edge at a pin in one scene, midway between early and late, in ps.
proc clock_pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "clock: no rising arrival of clk at $pin in $scene: $text"
  }
  return [expr {($early + $late) / 2}]
}

# The tree builder balances a partition's clock pin against the latest clock path of its view, not against the mean
# of its registers. Each partition's clock pin is delayed here, one buffer at a time, until the mean arrival at its
# registers (written beside its view by the views step) stands nearest to the mean arrival at the top's registers
# plus offset, at the given scene: a buffer that takes the pin further from that aim is taken out again. A pin that
# comes later than the aim is left as it is. The buffers stand in the channel under the pin, one after another.
proc balance_partition_clocks {partitions view pin buffer_master scene {offset 0.0}} {
  lassign [view_clock_tree_paths $view $pin] earliest latest
  set latency [file rootname $view].latency
  if {![regexp {^clk ([0-9.]+)\s*$} [read_file_text $latency] -> inside]} {
    error "clock: $latency does not hold the partition's mean register latency"
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk $scene]
  set target [expr {$mean - $inside + $offset}]
  set open {}
  foreach partition $partitions {
    set arrival [clock_pin_arrival $partition/$pin $scene]
    puts [format "clock: %s/%s at %.1f ps, aim %.1f (top's register mean %.1f, offset %.1f; partition's mean %.1f,\
      view %.1f to %.1f)" $partition $pin $arrival $target $mean $offset $inside $earliest $latest]
    dict set added $partition 0
    dict set arrivals $partition $arrival
    lappend open $partition
  }
  while {[llength $open] > 0} {
    set trial {}
    foreach partition $open {
      if {[dict get $arrivals $partition] >= $target} {
        continue
      }
      set iterm [$block findITerm $partition/$pin]
      lassign [$iterm getAvgXY] found x y
      set count [dict get $added $partition]
      set name [string map {u_ {}} $partition]_$count
      set inst [odb::dbInst_create $block $master clkbuf_part_$name]
      $inst setLocation [expr {$x - ($count + 1) * [$master getWidth]}] [expr {$y - 2 * [$master getHeight]}]
      $inst setPlacementStatus PLACED
      set net [$iterm getNet]
      set new [odb::dbNet_create $block clknet_part_$name]
      $new setSigType CLOCK
      $iterm disconnect
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $new
      $iterm connect $new
      lappend trial [list $partition $inst $net $new]
    }
    estimate_parasitics -placement
    set open {}
    foreach entry $trial {
      lassign $entry partition inst net new
      set before [dict get $arrivals $partition]
      set after [clock_pin_arrival $partition/$pin $scene]
      if {abs($target - $after) < abs($target - $before)} {
        dict incr added $partition
        dict set arrivals $partition $after
        lappend open $partition
      } else {
        # the buffer overshoots: the pin goes back on the net before it
        set iterm [$block findITerm $partition/$pin]
        $iterm disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $new
        $iterm connect $net
      }
    }
  }
  estimate_parasitics -placement
  foreach partition $partitions {
    puts [format "clock: %s/%s at %.1f ps after %d buffers, aim %.1f" $partition $pin \
      [clock_pin_arrival $partition/$pin $scene] [dict get $added $partition] $target]
  }
}
