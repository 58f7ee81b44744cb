source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design ntb_port
set_dont_use $dont_use
read_constraints $::env(FLOW_SDC)
set_wire_values

# Die and core coincide, so that the top abuts its channels directly. The 85.1 by 196.8 um leave about 9,580 um2
# beside the SRAMs, of which the routed cell area, spare cells included, is to take 54%. The width is a multiple of
# 0.432 um, so that copies at the top stand on the same M3 and M5 tracks and site grid. The row count stays odd, so
# that the top row ends in VDD; 16 rows more (4.32 um) is one step between the M6 straps of VDD and VSS.
set die_width [expr {1576 * 0.054}]
set die_height [expr {729 * 0.27}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Data SRAMs stand in two stacks along the west and east edges with their pins facing the spine. The g_ram[0] pair
# holds bits 127:0 of each beat and goes west, g_ram[1] holds bits 255:128 and goes east, half 0 south of half 1.
set west_rams [find_macros fakeram_256x128 {u_data_buf.*g_ram\[0\]*}]
set east_rams [find_macros fakeram_256x128 {u_data_buf.*g_ram\[1\]*}]
if {[llength $west_rams] != 2 || [llength $east_rams] != 2} {
  error "expected two data SRAMs a stack, found [llength $west_rams] and [llength $east_rams]"
}
# The lower SRAM's rd_out[0] pin lies 48 nm below its top edge, and an SRAM abutting it would leave that pin too near
# its obstruction on M4 for the router. One row apart, both are clean.
set stack_gap 0.27
set west_box [place_sram [lindex $west_rams 0] 0 0 R180]
place_sram [lindex $west_rams 1] 0 [expr {[lindex $west_box 3] + $stack_gap}] R180
set ram_width [expr {[lindex $west_box 2] - [lindex $west_box 0]}]
set east_x [expr {$die_width - $ram_width}]
set east_box [place_sram [lindex $east_rams 0] $east_x 0 MX]
place_sram [lindex $east_rams 1] $east_x [expr {[lindex $east_box 3] + $stack_gap}] MX

# The header SRAM stands in the spine with its pins facing west. The east data SRAMs' pins escape through the 7 um
# behind it, and the header's own pins and those of the west stack share the wider channel on its pin side.
set header_ram [find_macros fakeram7_64x256 u_hdr_store.*]
if {[llength $header_ram] != 1} {
  error "expected one header SRAM, found [llength $header_ram]"
}
set spine_x0 [lindex $west_box 2]
set spine_x1 $east_x
set header_width [expr {[[$header_ram getMaster] getWidth] / 1000.0}]
set header_x [expr {$spine_x1 - 7.0 - $header_width}]
if {$header_x - $spine_x0 < 10.0} {
  error "the header SRAM's pin channel is [expr {$header_x - $spine_x0}] um wide"
}

# At 11.4 um the pin channel crowds where the header's pins meet the pins of the west SRAMs. Of the heights tried
# from 40 to 110 um, the global route estimate was least crowded with the header 100 um up.
set header_y 100.0
set header_box [place_sram $header_ram $header_x $header_y MX]

# rows: a 2 um keep-out around every SRAM, and none at all in the channels beside the header SRAM
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
remove_rows_in $spine_x0 [expr {[lindex $header_box 1] - $sram_halo}] \
  $spine_x1 [expr {[lindex $header_box 3] + $sram_halo}]

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

source [file join [file dirname [info script]] pdn.tcl]

source [file join [file dirname [info script]] pins.tcl]

swap_scan_flops scan_en
global_connect

check_macros
check_supplies
save_stage floorplan
report_design_area
