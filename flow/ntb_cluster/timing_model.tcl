set corners [list [string tolower $::env(FLOW_CORNER)]]
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_RESULTS)/final/ntb_cluster.odb

# The partitions are timed by their own views of the same corner, so the model leaves out their inner paths as the
# top's sign-off does.
write_block_timing_model $::env(FLOW_SDC) $::env(FLOW_RESULTS)/final/ntb_cluster.spef $::env(FLOW_VIEW) [lindex $corners 0]
