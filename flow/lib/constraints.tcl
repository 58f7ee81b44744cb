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
# at the functional clock. Sign-off's modes hold them by case analysis.
proc write_repair_sdc {source target} {
  write_filtered_sdc $source $target \
    {{^set_case_analysis\s+0\s+\[get_ports scan_en\]} {^set_case_analysis\s+0\s+\[get_ports \{scan_in}}
  set scan_in {[get_ports {scan_in[*]}]}
  write_file_text $target "[read_file_text $target]
# chain inputs, for hold in shift
set_input_delay {*}\$core -max 260 $scan_in
set_input_delay {*}\$core -min 0 $scan_in
"
  return $target
}
