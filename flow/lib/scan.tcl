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
