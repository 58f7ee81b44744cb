set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_RESULTS)/place/ntb_cluster.odb
set_dont_use $dont_use
set sdc [write_repair_sdc $::env(FLOW_SDC) [stage_dir clock]/repair.sdc $early_inputs $scan_input_clocks \
  $scan_input_early]
set_mode func
read_constraints $sdc
set_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# The core clock enters at the south-west corner. Its trunk runs east along the middle of the south channel to a tap
# under the column, with a buffer every 60 um at most, and the tree is built below the tap. The trunk is left out of
# the tree builder's balancing by dont_touch, and its delay counts for every sink alike.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set west_box [[$block findInst u_port1] getBBox]
set east_box [[$block findInst u_port2] getBBox]
set tap_x [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
set trunk_y [expr {[$west_box yMin] / 2}]
lassign [[lindex [$block getBTerms] [lsearch [lmap bterm [$block getBTerms] {$bterm getName}] clk]] getFirstPinLocation] \
  found pin_x pin_y
set segments [expr {int(ceil(double($tap_x - $pin_x) / (60 * $dbu)))}]
set trunk_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set sinks [lmap iterm [$clock_net getITerms] {set iterm}]
set net $clock_net
for {set index 0} {$index <= $segments} {incr index} {
  set buffer [odb::dbInst_create $block $trunk_buffer clkbuf_trunk_$index]
  set x [expr {$pin_x + $index * ($tap_x - $pin_x) / $segments - [$trunk_buffer getWidth] / 2}]
  $buffer setLocation [expr {max(0, $x)}] $trunk_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block [expr {$index < $segments ? "clknet_trunk_$index" : "clknet_tap"}]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  lappend trunk $buffer
}
set tap_net $net
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $tap_net
}
detailed_placement
foreach buffer $trunk {
  $buffer setPlacementStatus FIRM
  set_dont_touch [$buffer getName]
}
puts "clock: trunk of [llength $trunk] buffers from the clock pin to the tap at [expr {$tap_x / double($dbu)}] um"

# The clock gates take the tree's threshold, as in the partition (match_clock_gates).
match_clock_gates SL

# The SRAMs stay on the tree. Hung on leaf buffers after it, as in the partition, the upper SRAMs of the stacks came
# 30 to 45 ps after the column's flops, because their clock pins lie far from any leaf. Without a bound on skew the
# tree builder spends skew on the data paths: it put the partitions' clock pins 53 ps apart and delayed the top's
# registers behind chains of up to 18 buffers. With -max_skew 30 the pins lie within 13 ps of each other and the
# top's registers within 20 ps of their mean.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -sink_clustering_size 24 -sink_clustering_max_diameter 20 -max_skew 30

# Each partition's registers are placed on the mean of the top's registers, less 30 ps at this stage's wire
# estimates; the routed layout then has them 10 to 20 ps ahead of it, which takes the fewest delay cells over the
# partitions' inputs and outputs together (runs/ntb_cluster/clock_tree.rst).
set ::clock_tree_built 1
balance_partition_clocks {u_port0 u_port1 u_port2 u_port3} $partition_views/ntb_port_SS.lib clk BUFx4_ASAP7_75t_SL ss -30

source [file join [file dirname [info script]] scan.tcl]
restitch_top_scan_chains 16 8
detailed_placement

repair_after_tree $sdc [list read_shift_mode [stage_dir clock]/shift_repair.sdc] reset_trunk_nets
