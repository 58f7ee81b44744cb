# Helpers of a functional ECO on a routed database. The patch file that flow/eco/sat_patch.py writes calls the
# patch_ procedures; names in it are as the netlists print them.

proc eco_object_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [eco_object_name $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return ""
}

proc eco_find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [eco_object_name $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name"
}

# Only the patch's own nets are created. Any other name must be found, or the patch would read a floating net. An
# input port's net feeds only its port buffer, so the patch reads the buffer's output, as the base's logic does.
proc patch_net {name} {
  set net [eco_find_net $name]
  if {$net ne ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              return [$output getNet]
            }
          }
        }
      }
      error "eco: input port $name has no port buffer to read from"
    }
    return $net
  }
  if {![string match ${::eco_prefix}* $name]} {
    error "eco: no net $name in the database"
  }
  return [odb::dbNet_create [ord::get_db_block] [eco_object_name $name]]
}

proc eco_connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [patch_net $net_name]
}

proc patch_cell {name master pins} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: cannot create $name of $master"
  }
  foreach {pin net} $pins {
    eco_connect $cell $pin $net
  }
  lappend ::eco_cells $cell
}

proc patch_register {name master data output} {
  set flop [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [eco_object_name $name]]
  if {$flop eq "NULL"} {
    error "eco: cannot create $name of $master"
  }
  eco_connect $flop D $data
  eco_connect $flop QN $output
  lappend ::eco_cells $flop
  lappend ::eco_registers $flop
}

# every load of the old net but the patch's own cells reads the new one
proc patch_take_over {old new} {
  set old_net [eco_find_net $old]
  if {$old_net eq ""} {
    error "eco: no net $old"
  }
  set new_net [patch_net $new]
  set moved 0
  foreach iterm [$old_net getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $::eco_cells [$iterm getInst]] >= 0} {
      continue
    }
    $iterm disconnect
    $iterm connect $new_net
    incr moved
  }
  foreach bterm [$old_net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      $bterm disconnect
      $bterm connect $new_net
      incr moved
    }
  }
  if {$moved == 0} {
    error "eco: net $old has no load to take over"
  }
}

proc patch_connect {kind owner pin net} {
  if {$kind eq "pin"} {
    eco_connect [eco_find_inst $owner] $pin $net
    return
  }
  set bterm [[ord::get_db_block] findBTerm $pin]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      eco_connect [$iterm getInst] A $net
      return
    }
  }
  $bterm disconnect
  $bterm connect [patch_net $net]
}

# Logic that no longer drives anything goes, and with it whatever drove only that logic.
proc eco_sweep {} {
  set removed {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
        continue
      }
      set outputs 0
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          incr used
          continue
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr used
          }
        }
      }
      if {$outputs == 0 || $used > 0} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          $iterm disconnect
          if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      set changed 1
    }
  }
  return $removed
}

# The centre of the placed cells that drive a cell's inputs and read its outputs. Other readers of its inputs are
# left out: on a net of wide fan-out they would pull the cell toward the middle of the die.
proc eco_centre_of_loads {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set input [$iterm isInputSignal]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      if {$input ? ![$other isOutputSignal] : ![$other isInputSignal]} {
        continue
      }
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {$box eq "NULL"} {
        continue
      }
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# New cells go where their neighbours are, placed ones first, so that a chain of new cells follows its ends.
proc eco_place_cells {cells} {
  set left $cells
  while {[llength $left] > 0} {
    set next {}
    foreach cell $left {
      set centre [eco_centre_of_loads $cell]
      if {$centre eq {}} {
        lappend next $cell
        continue
      }
      $cell setLocation {*}$centre
      $cell setPlacementStatus PLACED
    }
    if {[llength $next] == [llength $left]} {
      error "eco: [llength $next] new cells have no placed neighbour"
    }
    set left $next
  }
}

proc eco_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A new register takes the clock of the nearest register on an ungated leaf, that register's scan enable, and the
# place in its chain just ahead of it.
proc eco_join_register {flop} {
  set block [ord::get_db_block]
  set free {}
  foreach leaf [clock_leaves [[$block findBTerm clk] getNet]] {
    dict set free [[[lindex $leaf 1] findITerm Y] getNet] 1
  }
  set nearest ""
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]] ||
        [lsearch -exact $::eco_registers $inst] >= 0 || ![dict exists $free [[$inst findITerm CLK] getNet]]} {
      continue
    }
    set distance [eco_distance $inst $flop]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "eco: no register on a leaf buffer for [$flop getName]"
  }
  foreach pin {CLK SE} {
    [$flop findITerm $pin] connect [[$nearest findITerm $pin] getNet]
  }
  set chain_input [$nearest findITerm SI]
  set chain_net [$chain_input getNet]
  $chain_input disconnect
  [$flop findITerm SI] connect $chain_net
  $chain_input connect [[$flop findITerm QN] getNet]
  puts "eco: [$flop getName] on [[[$flop findITerm CLK] getNet] getName], ahead of [$nearest getName] in its chain"
  return $nearest
}

# function of a cell: its master's name without drive strength and threshold voltage
proc eco_function {master} {
  if {![regexp {^(.*?)x[0-9]+(p[0-9]+)?f?_ASAP7_75t_[A-Z]+$} [$master getName] -> function]} {
    return [$master getName]
  }
  return $function
}

# A free spare cell of the base stands in for a new cell of the patch with the same function: the new cell's nets
# move to the spare, which keeps its place and its master, and the new cell goes. Pairs are taken nearest first,
# each within max_distance (um) of where the new cell was placed. A new register takes a spare flop, whose clock,
# scan enable and chain place the base already gave it, and its loads move to the spare's output.
proc eco_use_spares {max_distance} {
  set spares {}
  foreach spare [free_spare_cells] {
    dict lappend spares [eco_function [$spare getMaster]] $spare
  }
  set pairs {}
  foreach cell $::eco_cells {
    set function [eco_function [$cell getMaster]]
    if {![dict exists $spares $function] || $function in $::eco_spare_skip} {
      continue
    }
    set limit [expr {int($max_distance * 1000)}]
    foreach spare [dict get $spares $function] {
      set distance [eco_distance $cell $spare]
      if {$distance <= $limit} {
        lappend pairs [list $distance $cell $spare]
      }
    }
  }
  set taken {}
  set used 0
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance cell spare
    if {[dict exists $taken $cell] || [dict exists $taken $spare]} {
      continue
    }
    dict set taken $cell 1
    dict set taken $spare 1
    eco_take_spare $cell $spare
    incr used
  }
  set ::eco_cells [lmap cell $::eco_cells {if {[dict exists $taken $cell]} continue; set cell}]
  set ::eco_registers [lmap cell $::eco_registers {if {[dict exists $taken $cell]} continue; set cell}]
  set left {}
  foreach cell $::eco_cells {
    dict incr left [eco_function [$cell getMaster]]
  }
  dict for {function count} $left {
    set free [expr {[dict exists $spares $function] ?
      [llength [lmap spare [dict get $spares $function] {if {[dict exists $taken $spare]} continue; set spare}]] : 0}]
    puts "eco: $count new cells of $function without a spare in reach, $free spares of it left"
  }
  return $used
}

proc eco_take_spare {cell spare} {
  set sequential [[$cell getMaster] isSequential]
  $spare setDoNotTouch 0
  # Spares wait in LVT, which leaks least, and a taken spare becomes its SLVT twin of the same footprint: the patch
  # runs through x1 spares spread over a cluster, and in LVT it missed setup by up to 99 ps in a trial.
  set spare_master [[$spare getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $spare_master "_ASAP7_75t_SL" twin
  if {$twin ne $spare_master} {
    $spare swapMaster [[ord::get_db] findMaster $twin]
  }
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ($sequential && $pin in {CLK SE SI})} {
      continue
    }
    set target [$spare findITerm $pin]
    if {$target eq "NULL"} {
      error "eco: spare [$spare getName] has no pin $pin"
    }
    $iterm disconnect
    set old [$target getNet]
    if {$sequential && $pin eq "QN" && $old ne "NULL"} {
      # the spare's output already runs to its chain: the patch's readers join that net
      foreach load [$net getITerms] {
        $load disconnect
        $load connect $old
      }
      odb::dbNet_destroy $net
      continue
    }
    if {$old ne "NULL"} {
      $target disconnect
    }
    $target connect $net
  }
  lappend ::eco_spares $spare
  odb::dbInst_destroy $cell
}
