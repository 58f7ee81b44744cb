# SDFH has the same QN polarity as DFFHQN, so each flop keeps its function and only gains SE and SI. Registers whose
# names match an exempt pattern keep their master and stay off the chains.
proc swap_scan_flops {enable_port {exempt {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive vt] ||
        [matches_any [string map {\\ {}} $name] $exempt]} {
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }

  set left 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match SDFH* [$master getName]] ||
        [string match ICG* [$master getName]] || [$master getType] eq "BLOCK"} {
      continue
    }
    if {[matches_any [string map {\\ {}} [$inst getName]] $exempt]} {
      incr kept
    } else {
      puts "scan: [$inst getName] ([$master getName]) has no scan twin"
      incr left
    }
  }
  if {$left > 0} {
    error "scan: $left registers have no scan twin"
  }
  puts "scan: $swapped flops swapped, $kept exempt registers kept"
  return $swapped
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The RTL drives each scan output low, through a port buffer or straight from a tie cell: the chain's last flop
# takes the place of the constant, and the tie cell goes once it drives nothing.
proc drive_scan_out {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set driver [net_driver [$bterm getNet]]
  set cell [$driver getInst]
  set master [[$cell getMaster] getName]
  if {[string match TIE* $master]} {
    set tie $cell
    $bterm disconnect
    $bterm connect $net
  } elseif {[string match BUF* $master] || [string match HB* $master]} {
    set input [$cell findITerm A]
    set tie [[net_driver [$input getNet]] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan: $port is driven by [$cell getName], which carries no constant"
    }
    $input disconnect
    $input connect $net
  } else {
    error "scan: $port is driven by [$cell getName] ($master)"
  }

  set tie_net [[net_driver_of $tie] getNet]
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan: net [$net getName] has no driver"
}

proc net_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan: [$inst getName] has no output"
}

# Chains are cut from west to east in strips of equal length. Each runs north through the western half of its strip
# and back south through the eastern half, so that both ends lie near the scan pins on the south edge.
proc stitch_scan_chains {chains in_port out_port} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst {*}[inst_centre $inst]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  if {$total < $chains} {
    error "scan: $total scan flops for $chains chains"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]

    set net [[$block findBTerm "$in_port\[$chain\]"] getNet]
    foreach entry [concat $north $south] {
      set flop [lindex $entry 0]
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [output_net $flop QN]
    }
    drive_scan_out "$out_port\[$chain\]" $net
    puts "scan: chain $chain holds [llength $strip] flops"
  }
}

# the net that a chain's first scan input hangs on, behind the port's buffers
proc chain_head_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# buffers left without a load once the chains are stitched anew, and their nets
proc remove_idle_buffers {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[catch {$net getName}] || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        continue
      }
      lappend next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set nets $next
  }
  return $removed
}

# Flops grouped by the leaf buffer that clocks them, leaves from west to east and each leaf's flops from west to east.
# Each entry is the flop, its centre and its leaf's centre.
proc leaf_order {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] [list $inst {*}[inst_centre $inst]]
  }
  set leaves {}
  dict for {net members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / [llength $members]}]
    lappend leaves [list $x $y [lsort -integer -index 1 $members]]
  }
  set order {}
  foreach leaf [lsort -real -index 0 $leaves] {
    foreach flop [lindex $leaf 2] {
      lappend order [list {*}$flop [lindex $leaf 0] [lindex $leaf 1]]
    }
  }
  return $order
}

# A strip of leaf_order runs north through its western half and back south through its eastern half, and the flops
# of one leaf stay together in the direction of travel.
proc leaf_walk {strip} {
  set half [expr {[llength $strip] / 2}]
  set north [lsort -real -index 4 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -real -decreasing -index 4 [lrange $strip $half end]]
  set walk {}
  foreach {part direction} [list $north -increasing $south -decreasing] {
    set run {}
    set centre ""
    foreach entry $part {
      if {[lrange $entry 3 4] ne $centre && [llength $run] > 0} {
        lappend walk {*}[lsort -integer $direction -index 2 $run]
        set run {}
      }
      set centre [lrange $entry 3 4]
      lappend run $entry
    }
    lappend walk {*}[lsort -integer $direction -index 2 $run]
  }
  return [lmap entry $walk {lindex $entry 0}]
}

# The first stage of a two-flop synchronizer (the project's ntb_sync names it stage1) may drive its second stage
# alone. Inside a chain its output also drives the next flop's scan input, which scan_en deselects in every mode but
# shift; at a chain's end it would drive the chain's output or a partition's chain input as well. So where a walk
# ends on one, the last flop before it that is no first stage moves to the end.
proc synchronizer_first_stage {inst} {
  return [string match {*_sync.stage1*} [$inst getName]]
}

proc first_stages_inside {walk} {
  if {[llength $walk] == 0 || ![synchronizer_first_stage [lindex $walk end]]} {
    return $walk
  }
  for {set index [expr {[llength $walk] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $walk $index]
    if {![synchronizer_first_stage $flop]} {
      puts "scan: [$flop getName] ends its chain in place of [[lindex $walk end] getName], a synchronizer's first stage"
      return [concat [lreplace $walk $index $index] [list $flop]]
    }
  }
  error "scan: every flop of a walk is a synchronizer's first stage"
}

# Hangs the flops of a walk between the net at the chain's head and the input pin at its tail, and returns the nets
# that they and the tail leave. No chain ends on a synchronizer's first stage.
proc stitch_walk {head walk tail} {
  set old_nets {}
  set net $head
  set walk [first_stages_inside $walk]
  foreach flop $walk {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
    $si connect $net
    set net [output_net $flop QN]
  }
  lappend old_nets [$tail getNet]
  $tail disconnect
  $tail connect $net
  return $old_nets
}

# the input of the buffer that drives a chain's output port
proc chain_tail_pin {port} {
  set driver [[net_driver [[[ord::get_db_block] findBTerm $port] getNet]] getInst]
  if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    error "scan: $port is driven by [$driver getName], not by its port buffer"
  }
  return [$driver findITerm A]
}

# After the clock tree is built, the chains are stitched again leaf by leaf. Neighbours on different leaf buffers
# see the early and late derates below their common buffer, and before this nearly every chain step between leaves
# needed hold padding, while steps within a leaf met hold. The strips and the route north and back south stay as
# in stitch_scan_chains, and each chain keeps its length.
proc restitch_scan_chains {chains in_port out_port} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set order [leaf_order $flops]
  set total [llength $order]

  set old_nets {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $order [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set walk [leaf_walk $strip]
    set tail [chain_tail_pin "$out_port\[$chain\]"]
    lappend old_nets {*}[stitch_walk [chain_head_net "$in_port\[$chain\]"] $walk $tail]
    puts "scan: chain $chain stitched again with [llength $walk] flops"
  }
  puts "scan: [remove_idle_buffers [lsort -unique $old_nets]] buffers left idle by the old chains removed"
}
