# a copy of an SDC without the lines that match any of the patterns, for steps that must not see them
proc write_filtered_sdc {source target patterns} {
  set kept {}
  foreach line [split [read_file_text $source] \n] {
    set command [string trim $line]
    set drop 0
    foreach pattern $patterns {
      if {[regexp $pattern $command]} {
        set drop 1
      }
    }
    if {!$drop} {
      lappend kept $line
    }
  }
  set kept [join $kept \n]
  if {[string length $kept] == [string length [read_file_text $source]]} {
    error "constraints: no line of $source matches $patterns"
  }
  write_file_text $target $kept
  return $target
}

# The flow repairs with scan_en and the chain inputs free, so that the shift paths from QN to SI are timed for hold
# at the functional clock. Sign-off's modes hold them by case analysis. The data inputs named in early_inputs (an SDC
# variable holding the ports, then the one holding their clock) are repaired as if they came 10 ps early, because
# sign-off's extraction and the top's own drivers read input hold up to 6 ps below the flow's figure.
# Chain inputs count from clk, except those that scan_input_clocks names with their clock. Counted from clk, an
# input of another clock's chain would be timed as a crossing, whose hold the constraints never check. They are
# repaired as if they came scan_early ps early.
proc write_repair_sdc {source target {early_inputs {}} {scan_input_clocks {}} {scan_early 0}} {
  write_filtered_sdc $source $target \
    {{^set_case_analysis\s+0\s+\[get_ports scan_en\]} {^set_case_analysis\s+0\s+\[get_ports \{scan_in}}
  set scan_in {[get_ports {scan_in[*]}]}
  set other_scan_in ""
  foreach {ports clock} $scan_input_clocks {
    set scan_in "\[delete_from_list $scan_in \[get_ports {$ports}\]\]"
    append other_scan_in "set_input_delay {*}\$$clock -max 260 \[get_ports {$ports}\]
set_input_delay {*}\$$clock -min [expr {-$scan_early}] \[get_ports {$ports}\]
"
  }
  set text "[read_file_text $target]
# chain inputs, for hold in shift
set_input_delay {*}\$core -max 260 $scan_in
set_input_delay {*}\$core -min [expr {-$scan_early}] $scan_in
$other_scan_in"
  if {[llength $early_inputs] > 0} {
    append text "\n# data inputs, repaired with a wider hold margin\n"
  }
  foreach {ports clock} $early_inputs {
    append text "set_input_delay {*}\$$clock -min -10 \$$ports\n"
  }
  write_file_text $target $text
  return $target
}
