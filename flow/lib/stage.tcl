proc stage_dir {stage} {
  set dir $::env(FLOW_RESULTS)/$stage
  file mkdir $dir
  return $dir
}

proc save_stage {stage} {
  set dir [stage_dir $stage]
  set name [[ord::get_db_block] getName]
  write_db $dir/$name.odb
  write_def $dir/$name.def
  write_verilog $dir/$name.v
}

proc report_stage_timing {stage {step ""}} {
  set dir [stage_dir $stage]
  set name [expr {$step eq "" ? "" : "${step}_"}]
  report_tns -digits 1 > $dir/${name}timing.rpt
  report_wns -digits 1 >> $dir/${name}timing.rpt
  report_worst_slack -max -digits 1 >> $dir/${name}timing.rpt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded \
    -digits 1 > $dir/${name}paths.rpt
  report_design_area > $dir/${name}area.rpt
  report_near_paths $dir/${name}near_paths.rpt
}

# The worst setup path of every endpoint with less than $margin ps of slack, with each net's wire delay on its input pin
# and the clock paths expanded, for the path classes (flow/path_classes.py).
proc report_near_paths {file {margin 30}} {
  report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin \
    -fields {fanout input_pin} -format full_clock_expanded -digits 1 > $file
}

# A constraint that matches nothing stops the flow: the object queries are made strict while the SDC is read.
proc read_constraints {files {mode ""}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::lenient_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::lenient_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {
    foreach file $files {
      read_sdc {*}[expr {$mode eq "" ? {} : [list -mode $mode]}] $file
    }
  } message]
  foreach query $queries {
    rename ::$query {}
    rename ::lenient_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# Scan inputs of flops that no chain reaches yet are open, and are left out only where the caller allows it.
proc check_unconstrained {{allow_open_scan_inputs 0}} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  set open_inputs {}
  if {$allow_open_scan_inputs} {
    foreach inst [[ord::get_db_block] getInsts] {
      set iterm [$inst findITerm SI]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        dict set open_inputs "[string map {\\ {}} [$inst getName]]/SI" 1
      }
    }
  }
  set open_scan 0
  set left {}
  foreach line [split $text \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning:*" $pin]} {
      continue
    }
    if {[dict exists $open_inputs $pin]} {
      incr open_scan
    } else {
      lappend left $pin
    }
  }
  if {[llength $left] > 0} {
    error "constraints leave [llength $left] endpoints open, such as [lrange $left 0 4]"
  }
  if {$open_scan > 0} {
    puts "constraints: $open_scan scan inputs are open until the chains are stitched"
  }
}

# every macro placed and fixed, inside the die, and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro [$inst getName] lies outside the die"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

# every supply pin of every instance on a supply net
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are open, such as [lrange $open 0 4]"
  }
}

proc read_file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file_text {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}
