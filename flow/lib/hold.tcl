# class of a timing endpoint or a padded load pin, from its cell and pin
proc hold_class {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return "port output"
  }
  set cell [get_property [get_property $pin instance] ref_name]
  set port [get_property $pin name]
  if {[get_property [lindex [get_lib_cells -quiet */$cell] 0] is_macro] == 1 && ![string match fakeram* $cell]} {
    regsub {\[\d+\]$} $port {} group
    return "partition $group"
  }
  if {[string match fakeram* $cell]} {
    regsub {\[\d+\]$} $port {} group
    return "sram $cell $group"
  }
  if {[string match SDF* $cell]} {
    switch -- $port {
      SI {return "scan input"}
      SE {return "scan enable"}
    }
    return "flop data"
  }
  if {[string match ICG* $cell]} {
    return "clock gate"
  }
  return "other $cell/$port"
}

# class of a path's start, which separates port inputs from register paths
proc hold_start_class {path_end} {
  set start [get_property [get_property $path_end startpoint] full_name]
  if {[get_ports -quiet $start] ne ""} {
    return "port"
  }
  set pin [get_pins -quiet $start]
  if {$pin ne "" && [string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
    return "sram"
  }
  return "register"
}

# Hold endpoints under the margin, by class: count, summed shortfall and the worst few paths in full. Written before
# hold repair, it says what the delay cells are for.
proc report_hold_classes {file margin} {
  set out [open $file w]
  foreach corner [timing_scenes] {
    set counts [dict create]
    set shortfall [dict create]
    set worst [dict create]
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set slack [get_property $path_end slack]
      set endpoint [get_property [get_property $path_end endpoint] full_name]
      set class "[hold_class $endpoint] from [hold_start_class $path_end]"
      dict incr counts $class
      if {![dict exists $shortfall $class]} {
        dict set shortfall $class 0.0
      }
      dict set shortfall $class [expr {[dict get $shortfall $class] + $margin - $slack}]
      dict lappend worst $class [list $slack $path_end]
    }
    puts $out "corner $corner: [llength [join [dict values $worst]]] endpoints under $margin ps"
    puts $out [format "%-60s %8s %12s %10s" class endpoints "shortfall ps" "worst ps"]
    foreach class [lsort [dict keys $counts]] {
      set sorted [lsort -real -index 0 [dict get $worst $class]]
      puts $out [format "%-60s %8d %12.0f %10.1f" $class [dict get $counts $class] [dict get $shortfall $class] \
        [lindex $sorted 0 0]]
      dict set worst $class [lrange $sorted 0 2]
    }
    puts $out ""
    set paths_file [file rootname $file]_$corner.paths
    file delete $paths_file
    foreach class [lsort [dict keys $worst]] {
      foreach entry [dict get $worst $class] {
        report_checks -path_delay min -corner $corner -digits 1 -format full_clock_expanded \
          -to [get_property [lindex $entry 1] endpoint] -fields {slew cap fanout} >> $paths_file
      }
    }
  }
  close $out
}

# Delay cells by the class of the load that they pad, followed through further delay cells and buffers. With
# a list of instance names (sorted), cells of those names are left out.
proc count_hold_cells {file {skip {}}} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match HB* [[$inst getMaster] getName]] ||
        [lsearch -exact -sorted $skip [$inst getName]] >= 0} {
      continue
    }
    set classes {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          lappend classes "port output"
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set master [[$load getMaster] getName]
          if {[regexp {^(HB|BUF)} $master]} {
            lappend next [[$load findITerm Y] getNet]
          } else {
            lappend classes [hold_class "[string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]"]
          }
        }
      }
      set nets $next
    }
    set classes [lsort -unique $classes]
    set start [[[$inst findITerm A] getNet] getName]
    dict incr counts [expr {[llength $classes] == 1 ? [lindex $classes 0] : "several: [join $classes {, }]"}]
  }
  set out [open $file w]
  set total 0
  foreach class [lsort [dict keys $counts]] {
    puts $out [format "%-70s %6d" $class [dict get $counts $class]]
    incr total [dict get $counts $class]
  }
  puts $out [format "%-70s %6d" total $total]
  close $out
}

# Hold repair with the nets that the command kept_nets names left as they are for its length.
proc repair_hold_keeping {margin options kept_nets} {
  set kept {}
  if {$kept_nets ne ""} {
    set kept [{*}$kept_nets]
    foreach name $kept {
      set_dont_touch [get_nets $name]
    }
    puts "hold: repair leaves [llength $kept] nets as they are: $kept"
  }
  repair_timing -hold -hold_margin $margin {*}$options
  foreach name $kept {
    unset_dont_touch [get_nets $name]
  }
}
