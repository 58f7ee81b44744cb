# The core clock's arrivals on a routed top, for the clock tree record: the top's registers (gated and free), its
# clock gates and SRAMs, the partitions' clock pins and, through each partition's view and the mean latency written
# beside it, the partitions' registers; the register that the port budgets count from; the latest registers' clock
# paths. Arrivals are midway between early and late, in ps.
set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_RESULTS)/final/ntb_cluster.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_values
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_RESULTS)/final/ntb_cluster.spef
}

set block [ord::get_db_block]
set partitions {u_port0 u_port1 u_port2 u_port3}

# the clock path of a pin, from its driver back to the clock port: cell names, masters and places
proc clock_path {pin_name} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  set net [$iterm getNet]
  set cells {}
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set box [$inst getBBox]
    lappend cells [format "%s (%s at %.1f, %.1f)" [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
      [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

proc gated {pin_name} {
  foreach cell [clock_path $pin_name] {
    if {[string match "* (ICG*" $cell]} {
      return 1
    }
  }
  return 0
}

proc summary {values} {
  set sorted [lsort -real $values]
  return [format "%5d  %7.1f %7.1f %7.1f" [llength $values] [lindex $sorted 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

# the top's registers of the rising core clock, with what sign-off's mean leaves out left out here too
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro] || [string match fakeram* [get_property $cell ref_name]]} {
    continue
  }
  lappend registers [get_full_name $pin]
}
set gated_registers [lmap name $registers {expr {[gated $name] ? $name : [continue]}}]
# the core clock's gates; those of apb_pclk are left out
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin "[string map {\\ {}} [$inst getName]]/CLK"
    if {![catch {clock_pin_arrival $pin ss}]} {
      lappend gates $pin
    }
  }
}
set srams [lmap inst [$block getInsts] {
  expr {[string match fakeram* [[$inst getMaster] getName]] ? "[string map {\\ {}} [$inst getName]]/clk" : [continue]}}]

lassign $::core - - - reference
set reference [get_full_name $reference]

foreach corner $corners {
  set tag [string toupper $corner]
  set view $partition_views/ntb_port_$tag.lib
  lassign [view_clock_tree_paths $view clk] earliest latest
  regexp {^clk ([0-9.]+)} [read_file_text [file rootname $view].latency] -> inside

  set times [dict create]
  foreach name $registers {
    dict set times $name [clock_pin_arrival $name $corner]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set gated_times [lmap name $gated_registers {dict get $times $name}]
  set free_times [lmap name $registers {expr {$name in $gated_registers ? [continue] : [dict get $times $name]}}]
  puts "== $tag"
  puts [format "%-42s %5s  %7s %7s %7s" sinks count min mean max]
  puts [format "%-42s %s" "top registers" [summary [dict values $times]]]
  puts [format "%-42s %s" "  behind a clock gate" [summary $gated_times]]
  puts [format "%-42s %s" "  free" [summary $free_times]]
  puts [format "%-42s %s" "top clock gates (CLK)" [summary [lmap pin $gates {clock_pin_arrival $pin $corner}]]]
  puts [format "%-42s %s" "top SRAMs" [summary [lmap pin $srams {clock_pin_arrival $pin $corner}]]]
  foreach partition $partitions {
    set pin [clock_pin_arrival $partition/clk $corner]
    puts [format "%-42s %7.1f; registers' mean %.1f (pin + %.1f), view's paths %.1f to %.1f; mean against the top's %+.1f" \
      "$partition/clk" $pin [expr {$pin + $inside}] $inside [expr {$pin + $earliest}] [expr {$pin + $latest}] \
      [expr {$pin + $inside - $mean}]]
  }
  puts [format "reference of the port budgets: %s at %.1f (top's register mean %.1f)" $reference \
    [clock_pin_arrival $reference $corner] $mean]
  if {$corner eq "ss"} {
    set slow_times $times
  }
  set latest_registers [lrange [lsort -real -decreasing -stride 2 -index 1 $times] 0 5]
  foreach {name time} $latest_registers {
    puts [format "latest: %7.1f %s" $time $name]
  }
}

# the latest register's clock path at SS, cell by cell from its leaf to the clock port
set name [lindex [lsort -real -decreasing -stride 2 -index 1 $slow_times] 0]
puts "clock path of $name, from its leaf to the port:"
foreach cell [clock_path $name] {
  puts "  $cell"
}
