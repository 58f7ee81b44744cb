foreach file [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
  source $file
}

set_thread_count $::env(FLOW_THREADS)
# stages after the clock tree set corners to {ss ff} before sourcing this file
if {![info exists corners]} {
  set corners {ss}
}
read_views {fakeram_256x128 fakeram7_256x32} $corners

# the partition by its abstract and the timing view of each corner
set partition_views $::env(FLOW_PARTITION_VIEWS)
read_lef $partition_views/ntb_port.lef
foreach corner $corners {
  read_liberty -corner $corner $partition_views/ntb_port_[string toupper $corner].lib
}

# The kit's thinnest cells crowd the pins, DFFHQx4 has no scan twin, and RVT is too slow at SS for repairs to pick.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

set sram_halo 2.0

# ports whose hold the flow repairs with a wider margin, each with its clock's SDC variable
set early_inputs {ingress_in core egress_in core apb_in apb}

# the apb_pclk chain's input, with its clock's SDC variable
set scan_input_clocks {scan_in[15] apb}

# Chain inputs are repaired for hold as if they came 15 ps early. Flat timing over both levels counts their input
# delay from the mean clock arrival of all registers, partitions' included, which stands earlier than the top's
# own: with the routed hold repair padding only ends under its margin, the first flops of the chains read 12.6 ps
# less hold flat than at the flow's end (-1.5 ps at port_mfill_page[28] from scan_in[3], shift at FF).
set scan_input_early 15

# The stages from the clock tree on repair and report the shift mode of the test plan beside func, each at both
# corners, as sign-off judges both: shift times the reset synchronizers' bypass, which func leaves out. The func
# constraints are read first, into the mode named func.
proc top_corner_files {corner} {
  global partition_views
  return [concat [corner_liberty_files $corner {fakeram_256x128 fakeram7_256x32}] \
    [list $partition_views/ntb_port_[string toupper $corner].lib]]
}

proc read_shift_mode {} {
  global corners
  read_mode shift $::env(FLOW_SHIFT_SDC) $corners top_corner_files
}
