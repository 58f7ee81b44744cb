# the pattern is matched against the instance name without the escapes of its brackets
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] == $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc macro_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# place_macro moves the macro by up to one track so that its pins land on the routing grid
proc place_sram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  return [macro_box $inst]
}

proc remove_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= round($x0 * $dbu) && [$box xMax] <= round($x1 * $dbu) &&
        [$box yMax] > round($y0 * $dbu) && [$box yMin] < round($y1 * $dbu)} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  return $removed
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# A flat netlist names only a block's registers. Its other cells are taken as those that drive nothing but the block's
# registers and one another, which is the logic ahead of those registers.
proc exclusive_fanin {members} {
  set inside {}
  foreach inst $members {
    dict set inside [$inst getName] 1
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[dict exists $inside [$inst getName]] || [$master isSequential] || [$master getType] ne "CORE"} {
        continue
      }
      set loads 0
      set only_members 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set only_members 0
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            if {![dict exists $inside [[$load getInst] getName]]} {
              set only_members 0
            }
          }
        }
      }
      if {$only_members && $loads > 0} {
        dict set inside [$inst getName] 1
        lappend members $inst
        set changed 1
      }
    }
  }
  return $members
}

# a fence of one or more boxes, in microns, that holds the named registers and the logic ahead of them
proc fence_block {name boxes patterns} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set registers {}
  foreach inst [$block getInsts] {
    if {[matches_any [string map {\\ {}} [$inst getName]] $patterns]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "fence $name: no instance matches $patterns"
  }
  set members [exclusive_fanin $registers]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "fence $name: [llength $registers] registers and [expr {[llength $members] - [llength $registers]}] other cells"
}
