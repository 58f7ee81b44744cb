source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design ntb_cluster
set_dont_use $dont_use
read_constraints $::env(FLOW_SDC)
set_wire_values

# The four partitions stand in one row at full height, two west and two east of the column, over a south channel
# and under a north strip. Their origins lie on the 4.32 um pitch of the M5 straps, so that the top's straps and
# M3 and M5 tracks continue those of every partition and the top's pins can stand exactly under and over theirs.
# The channels between them are the least that this allows, at least 1 um, and hold no cells.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster ntb_port]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set row_height 0.27
set grid 4.32
set channel_min 1.0
set partition_pitch [expr {ceil(($partition_width + $channel_min) / $grid) * $grid}]
set channel [expr {$partition_pitch - $partition_width}]

# Both strips have an odd count of rows, as the partition has, so that the die's edges carry the same rails as the
# partition's edges and the straps end alike beside the pins. The north strip's 33 rows keep the last M6 strap,
# where the M5 straps end, 0.6 um below the north edge: at 31 rows it lay at the edge, and 28 egress and credit
# pins had to move off their partition pins' tracks.
set south_height [expr {89 * $row_height}]
set north_height [expr {33 * $row_height}]

set ram [[ord::get_db] findMaster fakeram_256x128]
set ram_width [expr {[$ram getWidth] / double($dbu)}]
set ram_height [expr {[$ram getHeight] / double($dbu)}]
set strip_min 18.0
set column_width [expr {ceil((4 * $ram_width + 2 * $strip_min + $channel) / $grid) * $grid - $channel}]
set strip [expr {($column_width - 4 * $ram_width) / 2}]

set die_width [expr {4 * $partition_width + 4 * $channel + $column_width}]
set die_height [expr {$south_height + $partition_height + $north_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# partitions, u_port0 at the west edge
set column_x0 [expr {2 * ($partition_width + $channel)}]
set column_x1 [expr {$column_x0 + $column_width}]
set partition_x [list 0.0 [expr {$partition_width + $channel}] [expr {$column_x1 + $channel}] \
                   [expr {$column_x1 + 2 * $channel + $partition_width}]]
for {set port 0} {$port < 4} {incr port} {
  set inst [find_macros ntb_port u_port$port]
  if {[llength $inst] != 1} {
    error "expected one partition u_port$port, found [llength $inst]"
  }
  place_macro -macro_name [$inst getName] -location [list [lindex $partition_x $port] $south_height] \
    -orientation R0 -exact
}

# Descriptor SRAMs stand in four stacks of two, flush with the north strip, with their pins facing the two logic
# strips: banks 0 and 1 west of the first strip, 2 and 3 east of it, 4 and 5 west of the second, 6 and 7 east of it.
# Write and address pins face south, toward the APB block at the column's south end.
set banks [find_macros fakeram_256x128 u_desc_mem.*]
if {[llength $banks] != 8} {
  error "expected eight descriptor SRAMs, found [llength $banks]"
}
# As in the partition, the two SRAMs of a stack stand one row apart: abutting, the lower one's top read-data pin lies
# too near the upper one's M4 obstruction for the router.
set stack_gap $row_height
set stack_y [expr {$die_height - $north_height - 2 * $ram_height - 2 * $stack_gap}]
set stacks [list \
  $column_x0 R180 \
  [expr {$column_x0 + $ram_width + $strip}] MX \
  [expr {$column_x0 + 2 * $ram_width + $strip}] R180 \
  [expr {$column_x1 - $ram_width}] MX]
# The placer puts a macro on its own grid, which can take the gap below a row: the upper SRAM then moves up by that
# grid until the gap is a row.
set bank 0
foreach {x orient} $stacks {
  set lower [place_sram [lindex $banks $bank] $x $stack_y $orient]
  set upper_y [expr {[lindex $lower 3] + $stack_gap}]
  set upper [place_sram [lindex $banks [expr {$bank + 1}]] $x $upper_y $orient]
  while {[lindex $upper 1] - [lindex $lower 3] < $stack_gap - 0.001} {
    set upper_y [expr {$upper_y + 0.024}]
    set upper [place_sram [lindex $banks [expr {$bank + 1}]] $x $upper_y $orient]
  }
  incr bank 2
}

# The requester-ID SRAMs stand upright in the middle of the strips, low enough that half of each faces the open
# south end of the column rather than the stacks' pins. Their pins face the outer stacks.
set maps [find_macros fakeram7_256x32 u_rid_map.*]
if {[llength $maps] != 2} {
  error "expected two requester-ID SRAMs, found [llength $maps]"
}
set map_master [[lindex $maps 0] getMaster]
set map_width [expr {[$map_master getWidth] / double($dbu)}]
set map_y [expr {$south_height + 2 * $sram_halo}]
set strip_x0 [list [expr {$column_x0 + $ram_width}] [expr {$column_x1 - $ram_width - $strip}]]
set map_boxes {}
foreach inst $maps strip_west $strip_x0 orient {R0 MY} {
  set x [expr {$strip_west + ($strip - $map_width) / 2}]
  lappend map_boxes [place_sram $inst $x $map_y $orient]
}

# Rows: a 2 um keep-out around every macro, and none in the narrow channels beside the requester-ID SRAMs, which
# carry the pins of the stacks and the map SRAMs past them.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
foreach box $map_boxes strip_west $strip_x0 {
  remove_rows_in $strip_west [expr {[lindex $box 1] - $sram_halo}] \
    [expr {$strip_west + $strip}] [expr {[lindex $box 3] + $sram_halo}]
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

source [file join [file dirname [info script]] pdn.tcl]

source [file join [file dirname [info script]] pins.tcl]

# The reset synchronizers' stages clear asynchronously and have no scan twin. The chains are stitched later.
swap_scan_flops scan_en {u_*_reset_sync.stage*}
global_connect

# The APB block stands in the west half of the column's south end, beside the channel that brings its wires from
# the west edge, and the walker in the strips and the east half. The placer keeps other cells out of a fence, so the
# south channel stays free for the buses that run east and west. Fences come after the scan swap, which makes new
# instances.
set column_middle [expr {($column_x0 + $column_x1) / 2}]
set south_end_top [expr {$stack_y - $sram_halo}]
fence_block apb [list [list $column_x0 $south_height $column_middle $south_end_top]] {u_apb_regs.* u_apb_core.*}
set walker_boxes [list [list $column_middle $south_height $column_x1 $south_end_top]]
set strip_top [expr {$die_height - $north_height}]
foreach strip_west $strip_x0 {
  lappend walker_boxes [list $strip_west $south_end_top [expr {$strip_west + $strip}] $strip_top]
}
fence_block walker $walker_boxes {u_walker.*}

# Each port's egress reset synchronizer and reset flop stand in the north strip over its partition with the gate of
# egr<p>_valid, so that the release of that output starts at the north edge. The gate is the cell that drives the
# output and the logic that feeds it alone: the select between the synchronizer and rst_n, the inverter and the AND
# with the partition's egr_valid. Left out of the fence, global placement put some of it in the south channel on the
# 1.2 GHz grade, and the gate's path crossed the partition twice: -137.8 ps from the synchronizer to egr0_valid at
# the flow's end. The pin's fall reaches the fence by a spine and feed buffers of its own (place.tcl).
proc output_driver {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string map {\\ {}} [[$iterm getInst] getName]]
    }
  }
  error "floorplan: nothing drives $port"
}

set north_y0 [expr {$die_height - $north_height}]
for {set port 0} {$port < 4} {incr port} {
  set x0 [lindex $partition_x $port]
  set gate [output_driver egr${port}_valid]
  fence_block egr${port}_reset [list [list $x0 $north_y0 [expr {$x0 + $partition_width}] $die_height]] \
    [list "u_egr${port}_reset_sync.*" "egr_rst_n\\\[${port}\\\]*" [string map {* \\* ? \\? [ \\[ ] \\]} $gate]]
}

check_macros
check_supplies
save_stage floorplan
report_design_area
