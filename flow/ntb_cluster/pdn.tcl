add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 and M2 and M5 and M6 straps as in the partition, M7 across the partitions, and M8 and M9 for
# the bumps. The M8 and M9 straps are as wide as the layers allow and 12.5 um apart for each net, since no signal
# uses them: at 1.6 um and 25 um the top dropped 2.45% on VDD with the partitions' current, against its 2.25%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 4.032 -pitch 8.64 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider cut spacing above M6 than the technology LEF states.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins under the M7 straps
define_pdn_grid -macro -name partition -voltage_domains CORE -cells ntb_port -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# the SRAMs' supply stripes run on M4 under the M5 straps
define_pdn_grid -macro -name sram -voltage_domains CORE -cells {fakeram_256x128 fakeram7_256x32} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Bumps: each rail over its own M9 straps, 50 um apart, with the VSS columns about 30 um east of the VDD ones, and
# in rows 45 um apart, with the VSS rows halfway between the VDD rows: five rows of each over the die's height. On
# a 50 um row pitch the VSS rows were one fewer and left the north 50 um without a ground bump, and VSS dropped
# twice as far as VDD. Sign-off takes each bump as points along its strap across the 16 um of the pad.
proc m9_strap_centres {net} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

set row_pitch 45.0
set pad_half 8.0
set die_box [[ord::get_db_block] getDieArea]
set die_top [expr {[$die_box yMax] / 1000.0}]
set rows [expr {int(($die_top - 2 * $pad_half - $row_pitch / 2) / $row_pitch) + 1}]
set first_row [expr {($die_top - ($rows - 1) * $row_pitch - $row_pitch / 2) / 2}]
set vdd_columns [m9_strap_centres VDD]
set vss_columns {}
foreach x [m9_strap_centres VSS] {
  if {$x > [lindex $vdd_columns 0] + 25.0} {
    lappend vss_columns $x
  }
}
set sources {}
foreach net {VDD VSS} columns [list $vdd_columns $vss_columns] row_offset [list 0.0 [expr {$row_pitch / 2}]] {
  set points {}
  set stride [expr {round(50.0 / ([lindex $columns 1] - [lindex $columns 0]))}]
  for {set index 0} {$index < [llength $columns]} {incr index $stride} {
    set x [lindex $columns $index]
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$first_row + $row_offset + $row * $row_pitch}]
      for {set step -2} {$step <= 2} {incr step} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step * $pad_half / 2}]]
      }
    }
  }
  lappend sources "$net = \[[join $points {, }]\]"
  puts "bumps: [expr {[llength $points] / 5}] on $net"
}
write_file_text [stage_dir floorplan]/bump_sources.toml "\[power.sources\]\n[join $sources \n]\n"
