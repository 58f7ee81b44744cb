set corners {ss}
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_RESULTS)/final/ntb_cluster.odb

# The top routes signals on M1 to M7 and its grid on M8 and M9, whose M9 straps are its supply pins for the bumps.
write_block_abstract $::env(FLOW_VIEW) M9 M9
