foreach file [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
  source $file
}

set_thread_count $::env(FLOW_THREADS)
read_views {fakeram_256x128 fakeram7_256x32} {ss}

# the partition by its abstract and its timing view from placement
set partition_views $::env(FLOW_PARTITION_VIEWS)
read_lef $partition_views/ntb_port.lef
read_liberty -corner ss $partition_views/ntb_port_SS.lib

# The kit's thinnest cells crowd the pins, DFFHQx4 has no scan twin, and RVT is too slow at SS for repairs to pick.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

set sram_halo 2.0
