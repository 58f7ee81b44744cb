source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_RESULTS)/floorplan/ntb_port.odb
set_dont_use $dont_use
read_constraints $::env(FLOW_SDC)
set_wire_values
set_routing_layers -signal M2-M6 -clock M4-M6

# first placement to order the scan chains
global_placement -density 0.6
stitch_scan_chains 8 scan_in scan_out

global_placement -timing_driven -routability_driven -density 0.6
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_stage_timing place legal

# Long wires across the header SRAM's band meet weak drivers, and the worst slack then swings by 90 ps with small
# changes of the floorplan. Setup is repaired once here on ideal clocks to make the figure stable.
repair_timing -setup
detailed_placement

global_connect
check_placement
check_macros
check_supplies
estimate_parasitics -placement
check_unconstrained

save_stage place
report_stage_timing place

# Congestion estimate only; the routing stage routes afresh. The router writes the report only where it finds
# congestion, so an old one is removed first.
set congestion [stage_dir place]/congestion.rpt
file delete $congestion
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -congestion_report_file $congestion
set crowded [expr {[file exists $congestion] ? [regexp -all {violation type} [read_file_text $congestion]] : 0}]
puts "place: $crowded gcell edges over their adjusted capacity"
