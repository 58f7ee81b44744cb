set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# gap between two boxes, 0 where they touch or overlap
proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {hypot($dx, $dy)}]
}

proc signal_pin_box {inst} {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_um [$iterm getBBox]] a b c d
    set x0 [expr {min($x0, $a)}]
    set y0 [expr {min($y0, $b)}]
    set x1 [expr {max($x1, $c)}]
    set y1 [expr {max($y1, $d)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc pin_side {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lassign [signal_pin_box $inst] px0 py0 px1 py1
  if {$px1 <= $x0 + 0.1} { return west }
  if {$px0 >= $x1 - 0.1} { return east }
  if {$py1 <= $y0 + 0.1} { return south }
  if {$py0 >= $y1 - 0.1} { return north }
  return mixed
}

# mean height of a bus's pins, to tell which way read and write data face
proc bus_centre_y {inst bus} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match "$bus\\\[*" [[$iterm getMTerm] getName]]} {
      lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
      set sum [expr {$sum + ($y0 + $y1) / 2}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# set_routing_layers lines of a flow folder, and those that reach above the top layer
proc flow_layer_settings {flow_dir top_layer} {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set settings 0
  set bad_settings {}
  foreach file [glob -nocomplain $flow_dir/*.tcl] {
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      if {![regexp {^\s*set_routing_layers\s} $line]} {
        continue
      }
      incr settings
      set ranges [regexp -all -inline {(?:-signal|-clock)\s+(M\d)-(M\d)} $line]
      if {[llength $ranges] == 0} {
        lappend bad_settings "[file tail $file]:$number unparsed"
      }
      foreach {all low high} $ranges {
        if {[[$tech findLayer $high] getRoutingLevel] > $top_level} {
          lappend bad_settings "[file tail $file]:$number reaches $high"
        }
      }
    }
    close $channel
  }
  return [list $settings $bad_settings]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# loads of a net seen through buffers and inverters
proc net_loads {net} {
  set loads {}
  set ports {}
  set todo [list $net]
  set seen {}
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
  }
  return [list $loads $ports]
}
