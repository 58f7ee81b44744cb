foreach file [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
  source $file
}

set_thread_count $::env(FLOW_THREADS)
set corner [string tolower $::env(FLOW_CORNER)]
read_views {fakeram_256x128 fakeram7_64x256} [list $corner]
read_db $::env(FLOW_RESULTS)/place/ntb_port.odb

# The model takes the driving cell into every arc (25 ps), and a view made with the slow driver is wrong at the other
# corners. The SDC is read here without its set_driving_cell lines.
set sdc [file join [file dirname $::env(FLOW_VIEW)] func_[string toupper $corner].sdc]
set kept {}
foreach line [split [read_file_text $::env(FLOW_SDC)] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    lappend kept $line
  }
}
set kept [join $kept \n]
if {[string first set_driving_cell $kept] >= 0} {
  error "timing model: a set_driving_cell in $::env(FLOW_SDC) was not left out"
}
write_file_text $sdc $kept
read_constraints $sdc
set_wire_values
estimate_parasitics -placement

write_timing_model -library_name ntb_port_[string toupper $corner] -cell_name ntb_port $::env(FLOW_VIEW)
