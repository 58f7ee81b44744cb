# The top's chains. The apb_pclk domain's flops form the last chain alone. The other chains each start with a run of
# the top's core flops and then pass through two or three of the partitions' chains, so that no chain crosses a
# clock domain and none needs a lockup latch. Both ends of every chain lie on the west edge.

proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: the clock of [[$iterm getInst] getName] comes from [$inst getName] ($master)"
    }
  }
  error "scan: [[$iterm getInst] getName] has no clock"
}

# Flops of a chain run from south to north and back again in strips of about ten microns, west to east.
proc snake_order {flops} {
  set strip_width [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set ordered {}
  set strips {}
  foreach entry $flops {
    dict lappend strips [expr {[lindex $entry 1] / $strip_width}] $entry
  }
  set north 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set members [dict get $strips $strip]
    set members [lsort -integer -index 2 $members]
    if {!$north} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
    set north [expr {!$north}]
  }
  return [lmap entry $ordered {lindex $entry 0}]
}

proc connect_scan_input {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old eq "NULL" || [llength [$old getITerms]] != 1 || [llength [$old getBTerms]] != 0} {
    return
  }
  set tie [[lindex [$old getITerms] 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
}

# the top's scan flops of each clock, by the clock port that reaches them
proc top_scan_flops {} {
  set flops [dict create clk {} apb_pclk {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $flops $port]} {
      error "scan: [$inst getName] is clocked by neither clk nor apb_pclk"
    }
    dict lappend flops $port $inst
  }
  return $flops
}

# The core chains deal out the partitions' chains in order, and the chains with the fewest of them share the top's
# clk flops. Each entry gives a core chain's share of those flops, as a range of the order that stitches them, and
# the partition chains that it passes, each as the partition and its chain.
proc top_chain_plan {chains partition_chains core_flops} {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ntb_port"} {
      lappend partitions [$inst getName]
    }
  }
  set segments {}
  foreach name [lsort -dictionary $partitions] {
    for {set chain 0} {$chain < $partition_chains} {incr chain} {
      lappend segments [list [$block findInst $name] $chain]
    }
  }

  set core_chains [expr {$chains - 1}]
  set counts {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend counts [expr {($chain + 1) * [llength $segments] / $core_chains - $chain * [llength $segments] / $core_chains}]
  }
  set fewest [tcl::mathfunc::min {*}$counts]
  set light [llength [lsearch -all $counts $fewest]]
  set plan {}
  set taken 0
  set light_seen 0
  set first_segment 0
  foreach count $counts {
    set end $taken
    if {$count == $fewest} {
      incr light_seen
      set end [expr {$light_seen * $core_flops / $light}]
    }
    lappend plan [list $taken [expr {$end - 1}] [lrange $segments $first_segment [expr {$first_segment + $count - 1}]]]
    set taken $end
    incr first_segment $count
  }
  return $plan
}

proc stitch_top_scan_chains {chains partition_chains} {
  set block [ord::get_db_block]
  set flops [top_scan_flops]
  set core [snake_order [lmap inst [dict get $flops clk] {list $inst {*}[inst_centre $inst]}]]
  set plan [top_chain_plan $chains $partition_chains [llength $core]]

  set chain 0
  foreach entry $plan {
    lassign $entry first last segments
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop [lrange $core $first $last] {
      connect_scan_input [$flop findITerm SI] $net
      set net [output_net $flop QN]
    }
    set passed {}
    foreach segment $segments {
      lassign $segment partition index
      connect_scan_input [$partition findITerm "scan_in\[$index\]"] $net
      set net [output_net $partition "scan_out\[$index\]"]
      lappend passed "[$partition getName]\[$index\]"
    }
    drive_scan_out "scan_out\[$chain\]" $net
    puts "scan: chain $chain holds [expr {$last - $first + 1}] top flops and the partition chains $passed"
    incr chain
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set apb [lmap inst [dict get $flops apb_pclk] {list $inst {*}[inst_centre $inst]}]
  foreach flop [snake_order $apb] {
    connect_scan_input [$flop findITerm SI] $net
    set net [output_net $flop QN]
  }
  drive_scan_out "scan_out\[$chain\]" $net
  puts "scan: chain $chain holds the [llength $apb] flops of apb_pclk"
}

# After the clock tree, each chain's run of top flops is stitched again leaf by leaf, as in the partition. The core
# chains take their shares of the clk flops in leaf order from west to east and keep their lengths and their
# partition chains, and the apb_pclk chain keeps all of its flops.
proc restitch_top_scan_chains {chains partition_chains} {
  set flops [top_scan_flops]
  set core [leaf_order [dict get $flops clk]]
  set plan [top_chain_plan $chains $partition_chains [llength $core]]

  set old_nets {}
  set chain 0
  foreach entry $plan {
    lassign $entry first last segments
    if {$last >= $first} {
      lassign [lindex $segments 0] partition index
      set walk [leaf_walk [lrange $core $first $last]]
      lappend old_nets {*}[stitch_walk [chain_head_net "scan_in\[$chain\]"] $walk \
        [$partition findITerm "scan_in\[$index\]"]]
      puts "scan: chain $chain stitched again with [llength $walk] top flops before [$partition getName]\[$index\]"
    }
    incr chain
  }

  set walk [leaf_walk [leaf_order [dict get $flops apb_pclk]]]
  lappend old_nets {*}[stitch_walk [chain_head_net "scan_in\[$chain\]"] $walk [chain_tail_pin "scan_out\[$chain\]"]]
  puts "scan: chain $chain stitched again with the [llength $walk] flops of apb_pclk"
  puts "scan: [remove_idle_buffers [lsort -unique $old_nets]] buffers left idle by the old chains removed"
}
