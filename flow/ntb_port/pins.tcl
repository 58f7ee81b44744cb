# data in, misses, fills and control on the south edge over the spine, egress and credits on the north edge
set die_box [[ord::get_db_block] getDieArea]
set die_width [expr {[$die_box xMax] / 1000.0}]
set south_pins [port_names {ing_* mreq_* mfill_* cfg_* rst_n scan_*}]
set north_pins [port_names {egr_* crd_*}]
set spine [spine_span]
set_io_pin_constraint -pin_names $south_pins -region bottom:[lindex $spine 0]-[lindex $spine 1]
set_io_pin_constraint -pin_names $north_pins -region top:*

# the clock enters mid-south, where the top's tree delivers it
if {[[[ord::get_db_block] findBTerm clk] getFirstPinPlacementStatus] eq "NONE"} {
  place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
}
place_pins -hor_layers M4 -ver_layers {M3 M5}
