# Ingress pins stand on the south edge straight under the partition's ingress pins, and egress and credit pins on the
# north edge straight over its egress pins, on the same layer and track, so that each port buffer sits on a
# straight wire across the channel.
set block [ord::get_db_block]
set die_box [$block getDieArea]
set die_height [expr {[$die_box yMax] / 1000.0}]
for {set port 0} {$port < 4} {incr port} {
  foreach iterm [[$block findInst u_port$port] getITerms] {
    set pin [$iterm getMTerm]
    if {![regexp {^(ing|egr|crd)_(.*)$} [$pin getName] -> prefix field]} {
      continue
    }
    set layer [[lindex [[lindex [$pin getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {$prefix eq "ing" ? 0.0 : $die_height}]
    place_pin -pin_name $prefix${port}_$field -layer [$layer getName] -location [list $x $y] -force_to_die_boundary
  }
}

# The core clock enters at the south-west corner, where the switch's clock spine ends.
place_pin -pin_name clk -layer M5 -location {2.0 0.0} -force_to_die_boundary

# APB, resets and scan on the west edge, in the height of the south channel that carries their wires
set west {}
foreach pattern {rst_n apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata*
                 apb_pready apb_pslverr test_mode scan_en scan_in* scan_out*} {
  lappend west {*}[lsort -dictionary [port_names $pattern]]
}
set west_y0 1.0
set west_y1 [expr {$south_height - 1.0}]
set pitch [expr {($west_y1 - $west_y0) / [llength $west]}]
set index 0
foreach name $west {
  set layer [expr {$index % 2 == 0 ? "M4" : "M6"}]
  place_pin -pin_name $name -layer $layer -location [list 0.0 [expr {$west_y0 + ($index + 0.5) * $pitch}]] \
    -force_to_die_boundary
  incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ne "FIRM"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: [llength $unplaced] ports have no fixed place, such as [lrange $unplaced 0 4]"
}
