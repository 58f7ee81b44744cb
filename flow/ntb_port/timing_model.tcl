foreach file [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
  source $file
}

set_thread_count $::env(FLOW_THREADS)
set corner [string tolower $::env(FLOW_CORNER)]
read_views {fakeram_256x128 fakeram7_64x256} [list $corner]
read_db $::env(FLOW_RESULTS)/final/ntb_port.odb

# The model takes the driving cell into every arc (25 ps), and a view made with the slow driver is wrong at the other
# corners. The SDC is read here without its set_driving_cell lines.
set sdc [write_filtered_sdc $::env(FLOW_SDC) [file join [file dirname $::env(FLOW_VIEW)] func_[string toupper $corner].sdc] \
  {{^set_driving_cell\s}}]
set ::clock_tree_built 1
read_constraints $sdc
set_wire_values
read_spef $::env(FLOW_RESULTS)/final/ntb_port.spef

write_timing_model -library_name ntb_port_[string toupper $corner] -cell_name ntb_port $::env(FLOW_VIEW)
