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

# The repairs read shift with rst_n 20 ps early for hold, for the same reason as the chain inputs: in shift the tester
# drives rst_n past the reset synchronizers, and flat timing read the removal of port 0's egress synchronizer 18.5 ps
# below the top's own timing (-5.2 ps at SS against +13.3 ps). The reports read the mode as it is.
set reset_early 20

proc read_shift_mode {{repair_sdc ""}} {
  global corners reset_early
  set sdc $::env(FLOW_SHIFT_SDC)
  if {$repair_sdc ne ""} {
    write_file_text $repair_sdc "[read_file_text $sdc]
# rst_n, for hold in the repairs
set_input_delay {*}\$core -min [expr {-$reset_early}] \[get_ports rst_n\]
"
    set sdc $repair_sdc
  }
  read_mode shift $sdc $corners top_corner_files
}

# The rst_n pin's net runs through repair's buffers to the reset spine, whose nets repair leaves as they are (R63).
# Hold repair padded that trunk on the 1.2 GHz grade, for the removal of port 0's egress synchronizer in shift (+1.6
# ps before the delay cell, against the repairs' margins), and so delayed the rst_n bound to all four egress gates by
# 32 ps: -8.6 ps at egr2_valid in sign-off. The hold repairs after the tree and on the routes leave the trunk as it
# is; each synchronizer's flops hang on a buffer of their own below the feed (place.tcl), where the repair pads their
# removal without delaying the gates.
proc reset_trunk_nets {} {
  set block [ord::get_db_block]
  set target [[$block findInst rst_n_spine0] findITerm A]
  set nets [trunk_path [[$block findBTerm rst_n] getNet] $target]
  if {[llength $nets] == 0} {
    error "route: no path of buffers from rst_n to rst_n_spine0"
  }
  return [lmap net $nets {$net getName}]
}

# the nets from net through buffers to the input pin target, or none
proc trunk_path {net target} {
  foreach iterm [$net getITerms] {
    if {$iterm eq $target} {
      return [list $net]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set rest [trunk_path [[$inst findITerm Y] getNet] $target]
      if {[llength $rest] > 0} {
        return [concat [list $net] $rest]
      }
    }
  }
  return {}
}
