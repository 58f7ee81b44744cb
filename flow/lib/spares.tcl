# Spare cells for a late change stand in clusters among the cells where the change is expected to enter, a given
# number of clusters for each group of cells. A group's placed cells are walked in rows of `band` um, west to east
# and back, and every cluster takes the place of one cell at an even step along that walk, so that clusters follow
# the group's density. Each cluster has a tie cell that holds every spare input low. Spare flops also hang on
# the clock and scan enable, so that the tree and the chains take them in as any other register.
proc place_spare_cells {mix regions band tie_master clock_port enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set sites {}
  foreach {cells clusters label} $regions {
    set members {}
    foreach inst $cells {
      if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      lassign [inst_centre $inst] x y
      set row [expr {int($y / ($band * 1000.0))}]
      lappend members [list $row [expr {$row % 2 ? -$x : $x}] $x $y]
    }
    if {[llength $members] < $clusters} {
      error "spares: [llength $members] cells of $label for $clusters clusters"
    }
    set members [lsort -integer -index 1 $members]
    set members [lsort -integer -index 0 $members]
    for {set cluster 0} {$cluster < $clusters} {incr cluster} {
      set member [lindex $members [expr {int(($cluster + 0.5) * [llength $members] / $clusters)}]]
      lappend sites [lrange $member 2 3]
    }
    puts "spares: $clusters clusters among [llength $members] cells of $label"
  }
  set clusters [llength $sites]

  set ties {}
  foreach site $sites {
    set index [llength $ties]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_tie_$index]
    set net [odb::dbNet_create $block spare_low_$index]
    [$tie findITerm L] connect $net
    $tie setDoNotTouch 1
    place_spare $tie $site
    lappend ties $net
  }

  set clock [[$block findBTerm $clock_port] getNet]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  set area 0
  set flops 0
  foreach {master number} $mix {
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
      error "spares: no cell $master"
    }
    for {set n 0} {$n < $number} {incr n} {
      set cluster [expr {$count % $clusters}]
      set spare [odb::dbInst_create $block $cell_master spare_$count]
      set low [lindex $ties $cluster]
      foreach iterm [$spare getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock }
          SE { $iterm connect $enable }
          default { $iterm connect $low }
        }
      }
      if {[$cell_master isSequential]} {
        incr flops
      } else {
        $spare setDoNotTouch 1
      }
      place_spare $spare [lindex $sites $cluster]
      set area [expr {$area + [$cell_master getWidth] * [$cell_master getHeight] / 1e6}]
      incr count
    }
  }
  puts [format "spares: %d cells (%d flops) and %d tie cells in %d clusters, %.1f um2 without the ties" \
    $count $flops $clusters $clusters $area]
  return $count
}

proc place_spare {inst site} {
  lassign $site x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# spare cells of the base that no change has taken yet: each one's inputs are all on a tie net
proc free_spare_cells {} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match spare_tie_* $name]} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_low_* [$net getName]]} {
          set tied 0
        }
      }
    }
    if {$tied} {
      lappend free $inst
    }
  }
  return $free
}

# placed cells that drive or read the nets named in a file, one name or pattern a line
proc cells_on_nets {file} {
  set channel [open $file]
  set patterns {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend patterns $line
    }
  }
  close $channel
  set block [ord::get_db_block]
  set cells [dict create]
  set missing {}
  foreach pattern $patterns {
    set nets [get_nets -quiet $pattern]
    if {[llength $nets] == 0} {
      lappend missing $pattern
      continue
    }
    foreach net $nets {
      set name [get_full_name $net]
      set db_net [$block findNet $name]
      if {$db_net eq "NULL"} {
        set db_net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$db_net eq "NULL"} {
        error "spares: no net [get_full_name $net] in the database"
      }
      foreach iterm [$db_net getITerms] {
        dict set cells [$iterm getInst] 1
      }
    }
  }
  if {[llength $missing] == [llength $patterns]} {
    error "spares: none of the nets in $file is in the design"
  }
  if {[llength $missing] > 0} {
    puts "spares: no net [join $missing {, }] left after placement repair, its cells left out"
  }
  return [dict keys $cells]
}
