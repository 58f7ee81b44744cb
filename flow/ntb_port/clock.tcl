set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_RESULTS)/place/ntb_port.odb
set_dont_use $dont_use
set sdc [write_repair_sdc $::env(FLOW_SDC) [stage_dir clock]/repair.sdc $early_inputs]
read_constraints $sdc
set_wire_values
set_routing_layers -signal M2-M6 -clock M4-M6

# a buffer at every port but the clock
buffer_ports -inputs -outputs
detailed_placement

# The tree's upper wires run on M5 and M6, whose resistance is a third of the platform's clock estimate.
set_wire_rc -clock -layer M5

match_clock_gates SL
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set sram_clocks [detach_sram_clocks $clock_net {fakeram_256x128 fakeram7_64x256} ICGx4_ASAP7_75t_SL]

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -sink_clustering_size 24 -sink_clustering_max_diameter 20

hang_sram_clocks $sram_clocks [clock_leaves $clock_net]

# The partition's lowest VDD supply pin runs 5.4 um above its south edge, over rows crowded with the ingress ports'
# buffers. An SRAM clock gate, which switches with every access of its SRAM, set the partition's worst drop when
# placed below it, so such a gate is moved up to the row under that pin.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach pin $sram_clocks {
  set gate [$pin getInst]
  lassign [$gate getLocation] x y
  if {[string match ICG* [[$gate getMaster] getName]] && $y < round(5.13 * $dbu)} {
    $gate setLocation $x [expr {round(5.13 * $dbu)}]
    puts "clock: the gate [$gate getName] moved up to the row under the lowest VDD pin"
  }
}

restitch_scan_chains 8 scan_in scan_out
detailed_placement

repair_after_tree $sdc
