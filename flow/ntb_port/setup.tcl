foreach file [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
  source $file
}

set_thread_count $::env(FLOW_THREADS)
# stages after the clock tree set corners to {ss ff} before sourcing this file
if {![info exists corners]} {
  set corners {ss}
}
read_views {fakeram_256x128 fakeram7_64x256} $corners

# The kit's thinnest cells crowd the pins, DFFHQx4 has no scan twin, and RVT is too slow at SS for repairs to pick.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

set sram_halo 2.0

# ports whose hold the flow repairs with a wider margin, each with its clock's SDC variable
set early_inputs {ingress_in core egress_in core walker_in core}

# the spine lies between the two data SRAM stacks, less their keep-out
proc spine_span {} {
  global sram_halo
  set die_box [[ord::get_db_block] getDieArea]
  set middle [expr {([$die_box xMin] + [$die_box xMax]) / 2000.0}]
  set west 0.0
  set east [expr {[$die_box xMax] / 1000.0}]
  foreach ram [find_macros fakeram_256x128 *] {
    lassign [macro_box $ram] x0 y0 x1 y1
    if {$x1 < $middle} {
      set west [expr {max($west, $x1)}]
    } else {
      set east [expr {min($east, $x0)}]
    }
  }
  return [list [expr {$west + $sram_halo}] [expr {$east - $sram_halo}]]
}
