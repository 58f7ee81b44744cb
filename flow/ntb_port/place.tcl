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

# Spare cells for the ECO revision, among the cells on the tap points, where the change enters the release logic,
# egress and the parser. The mix follows what the patched RTL maps to, with a reserve (doc/spec.rst, ECO provisions).
set spare_mix {
  INVx1_ASAP7_75t_L 105 AO32x1_ASAP7_75t_L 46 SDFHx1_ASAP7_75t_L 26 OR2x2_ASAP7_75t_L 15 AO332x1_ASAP7_75t_L 14 AO33x2_ASAP7_75t_L 13
  AO221x1_ASAP7_75t_L 13 OR4x1_ASAP7_75t_L 11 OA33x2_ASAP7_75t_L 11 NAND2x1_ASAP7_75t_L 9 AND2x2_ASAP7_75t_L 9 XOR2x2_ASAP7_75t_L 8
  NOR2x1_ASAP7_75t_L 8 FAx1_ASAP7_75t_L 8 AO21x1_ASAP7_75t_L 6 AND3x1_ASAP7_75t_L 6 OR5x1_ASAP7_75t_L 4 OR3x1_ASAP7_75t_L 4
  OA21x2_ASAP7_75t_L 4 OA211x2_ASAP7_75t_L 4 AND5x1_ASAP7_75t_L 4 XNOR2x2_ASAP7_75t_L 3 AOI21x1_ASAP7_75t_L 3 AND4x1_ASAP7_75t_L 3
  OA332x1_ASAP7_75t_L 2 OA22x2_ASAP7_75t_L 2 AO331x1_ASAP7_75t_L 2
}
set tap_cells [cells_on_nets [file join [file dirname [info script]] tap_nets.txt]]
place_spare_cells $spare_mix [list $tap_cells 32 "the tap points"] 10 TIELOx1_ASAP7_75t_L clk scan_en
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
