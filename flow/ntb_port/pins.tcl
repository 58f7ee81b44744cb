# Pins are placed once, by rule, and stay fixed: the top's floorplan puts its own pins and port buffers against them.
# Each edge holds one row at an even pitch, alternating between M3 and M5 and in bit order. Data bits 127:0 lie
# west, over the west data SRAMs that store them, and bits 255:128 east.
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [port_names $pattern]]
  }
  return $names
}

# The least M3 pin, 38 nm long, gives the top's router no access point inside the partition's obstruction, so M3
# pins are drawn as long as the M5 ones.
proc place_pin_row {names y x0 x1 middle} {
  set pitch [expr {($x1 - $x0) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [expr {($index - $middle) % 2 == 0 ? "M5" : "M3"}]
    set size [expr {$layer eq "M3" ? {-pin_size {0.018 0.084}} : {}}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$x0 + ($index + 0.5) * $pitch}] $y] \
      -force_to_die_boundary {*}$size
    incr index
  }
}

set die_box [[ord::get_db_block] getDieArea]
set die_width [expr {[$die_box xMax] / 1000.0}]
set die_height [expr {[$die_box yMax] / 1000.0}]

# south edge over the spine, the clock in the middle on M5
set ingress_data [ordered_ports ing_data*]
set south_west [lrange $ingress_data 0 127]
set south_east [lrange $ingress_data 128 end]
set south_middle [ordered_ports {ing_valid ing_sop ing_ready ing_fc_valid ing_fc_cls* ing_fc_data* mreq_* rst_n
  cfg_* scan_en scan_in* scan_out* mfill_*}]
set south [concat $south_west $south_middle $south_east]
set middle [expr {[llength $south] / 2}]
set south [linsert $south $middle clk]
lassign [spine_span] spine_x0 spine_x1
place_pin_row $south 0 $spine_x0 $spine_x1 $middle

# north edge across the whole width
set egress_data [ordered_ports egr_data*]
set north_west [lrange $egress_data 0 127]
set north_east [lrange $egress_data 128 end]
set north_middle [ordered_ports {egr_valid egr_sop egr_eop egr_ready crd_hdr* crd_data*}]
set north [concat $north_west $north_middle $north_east]
place_pin_row $north $die_height 1.0 [expr {$die_width - 1.0}] 0

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ne "FIRM"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: [llength $unplaced] ports have no fixed place, such as [lrange $unplaced 0 4]"
}
