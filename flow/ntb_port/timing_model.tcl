foreach file [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
  source $file
}

set_thread_count $::env(FLOW_THREADS)
set corner [string tolower $::env(FLOW_CORNER)]
read_views {fakeram_256x128 fakeram7_64x256} [list $corner]
read_db $::env(FLOW_RESULTS)/final/ntb_port.odb

write_block_timing_model $::env(FLOW_SDC) $::env(FLOW_RESULTS)/final/ntb_port.spef $::env(FLOW_VIEW) $corner
