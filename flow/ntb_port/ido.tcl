set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. eco patch.tcl]

read_db $::env(FLOW_BASE)/final/ntb_port.odb
set_dont_use $dont_use
# Hold is padded with the kit's delay cells but the weakest, as in the base's routed hold repair: HB1xp67 broke the
# slew limit where it drove a long net.
unset_dont_use {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set ::clock_tree_built 1
read_constraints [write_repair_sdc $::env(FLOW_SDC) [stage_dir eco]/repair.sdc $early_inputs]
set_wire_values
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# The patch, on the database without its fill. The router follows each change of a net from here on, and routes
# those nets again, in place, on the old wires of the rest.
remove_fillers
set start_cells [llength [$block getInsts]]
set start_names [lsort [lmap inst [$block getInsts] {$inst getName}]]
set ::start_places {}
foreach inst [$block getInsts] {
  dict set ::start_places [$inst getName] [$inst getLocation]
}
# start cells that a step has moved, counted after each step; the stage fails on any at the end
proc report_moved {step} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_places $name] && [$inst getLocation] ne [dict get $::start_places $name]} {
      lappend moved $name
    }
  }
  puts "eco: after $step, [llength $moved] start cells moved[expr {[llength $moved] ? ", such as [lrange $moved 0 4]" : ""}]"
  return [llength $moved]
}
set ::eco_prefix eco_
# A spare is taken within 20 um of where its cell would stand; at 25 um and more, or 40 um for flops alone, the
# patch missed setup by 45 to 230 ps in trials. Adders are left to new cells: the read pointer's adder follows the egress queue's pop, the
# partition's longest path, and adders on spares missed it by 88 ps.
set ::eco_spare_reach 20
set ::eco_spare_skip {FA}
set ::eco_cells {}
set ::eco_registers {}
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental
source $::env(FLOW_PATCH)
puts "eco: [llength $::eco_cells] cells added by the patch"

# New cells stand beside the cells that drive and read them, and only they are legalized, with free sites beside
# them that spread their wires: no start cell moves. Start cells that the patch leaves without loads stay where they
# are, so that the start placement holds. New registers join the clock leaf and the chain of their nearest register.
set ::eco_padding 3
proc legalize_new_cells {} {
  set_placement_padding -instances [lmap inst $::eco_cells {$inst getName}] -left $::eco_padding -right $::eco_padding
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Repair sizes, buffers and moves the patch's cells and nets; no start cell moves (they are held in place, and the
# repair does not place the die again, which moved them in a trial), and the clock tree, whose cells
# and registers stay held, is not changed (no last gasp, which may change it). Where the new paths still miss, a second
# round may also swap start cells of the logic to another threshold voltage, which keeps their size and place, up to
# 0 slack. (A resize within the cell's footprint moved the cell by half its change in width.)
proc repair_new_paths {start_names setup_margin hold_margin args} {
  set block [ord::get_db_block]
  set held {}
  set locked {}
  set masters {}
  set logic {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact -sorted $start_names [$inst getName]] < 0} {
      continue
    }
    # spare cells that the patch left free are dont_touch from the base, and are held in place too
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
      dict set masters [$inst getName] [[$inst getMaster] getName]
      set clocked 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {!$clocked && ![[$inst getMaster] isSequential]} {
        lappend logic $inst
      }
    }
  }
  if {"design" in $args} {
    repair_design
    report_moved "repair_design"
  }
  # spares that the patch took keep their place and footprint, but may change threshold voltage
  foreach spare $::eco_spares {
    $spare setDoNotTouch 0
  }
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_placing_again -skip_last_gasp
  foreach spare $::eco_spares {
    $spare setDoNotTouch 1
  }
  report_moved "threshold swaps of spares"
  if {"buffers" in $args} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp
  } else {
    repair_timing -setup -setup_margin $setup_margin -sequence {size swap vt_swap remap unbuffer} \
      -skip_placing_again -skip_last_gasp
  }
  report_moved "setup repair"
  if {"start" in $args && [sta::worst_slack -max] < 0} {
    foreach inst $logic {
      $inst setDoNotTouch 0
    }
    repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_cell_moves -skip_placing_again -skip_last_gasp
    foreach inst $logic {
      $inst setDoNotTouch 1
    }
  }
  report_moved "threshold swaps"
  # Hold is repaired on the nets of the patch and of its repairs only. The base's own nets met hold at sign-off, and
  # the repair pads ends that meet the margin narrowly: on the base's nets that took 135 cells in a trial.
  if {$hold_margin ne ""} {
    set base_nets {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net isDoNotTouch]} {
        continue
      }
      set patched 0
      foreach iterm [$net getITerms] {
        if {[lsearch -exact -sorted $start_names [[$iterm getInst] getName]] < 0} {
          set patched 1
          break
        }
      }
      if {!$patched} {
        $net setDoNotTouch 1
        lappend base_nets $net
      }
    }
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
    foreach net $base_nets {
      $net setDoNotTouch 0
    }
    report_moved "hold repair"
  }
  set resized 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $held {
    $inst setDoNotTouch 0
    if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
      incr resized
    }
  }
  puts "eco: repair swapped $resized start cells to another threshold voltage"
  # repair may also remove cells of the patch: the list is made again of the cells that are not start cells
  set ::eco_cells {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact -sorted $start_names [$inst getName]] < 0} {
      lappend ::eco_cells $inst
    }
  }
  legalize_new_cells
}

# Spares of the base first: each new cell, placed beside its neighbours, is taken by the nearest free spare of its
# function within reach, and the cells left are placed again beside the spares. Only what no spare fits is added.
eco_place_cells $::eco_cells
set ::eco_spares {}
set patch_cells [llength $::eco_cells]
eco_use_spares $::eco_spare_reach
puts "eco: [llength $::eco_spares] spare cells taken, [llength $::eco_cells] of the patch's $patch_cells cells added"
eco_place_cells $::eco_cells
foreach flop $::eco_registers {
  eco_join_register $flop
}
# From there, the new cells take the places of least wire length among the fixed start cells, all together, so that a
# chain of new cells lies straight between its ends rather than at each cell's own centre.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_placement -skip_nesterov_place
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
report_moved "placing the patch"
legalize_new_cells
report_moved "legalizing the patch"
check_placement
global_connect

# Setup of the placed patch on estimated wires, repaired before any wire is drawn, then again on the global routes
# of the changed nets, which take their detours through the crowded middle of the block into account. Every added
# cell counts against the ECO's bound, so the margins are small, area keeps its usual price, and these rounds size,
# swap and rebuild cells but add no buffer (in a trial they added 300 for misses that sizing closed). Hold is repaired
# only on the extracted routes: on estimated wires the base's own endpoints read below the hold margin that they
# meet once extracted, and a trial padded some 370 of them.
estimate_parasitics -placement
report_stage_timing eco placed
report_worst_slack -min -digits 1 >> [stage_dir eco]/placed_timing.rpt
repair_new_paths $start_names 10 {} design
global_route -end_incremental -congestion_report_file [stage_dir eco]/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing eco global
report_worst_slack -min -digits 1 >> [stage_dir eco]/global_timing.rpt
global_route -start_incremental
repair_new_paths $start_names 5 {} start
global_route -end_incremental -congestion_report_file [stage_dir eco]/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing eco repaired
report_worst_slack -min -digits 1 >> [stage_dir eco]/repaired_timing.rpt
check_placement
detailed_route -output_drc [stage_dir eco]/drc.rpt -droute_end_iter 64 -verbose 1

# timing on the extracted routes, and one more repair round where the new paths miss setup or the base's hold margin
proc extract_for_timing {} {
  global corners platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef [stage_dir eco]/ntb_port.spef
  foreach corner $corners {
    read_spef -corner $corner [stage_dir eco]/ntb_port.spef
  }
}
extract_for_timing
report_stage_timing eco routed
report_worst_slack -min -digits 1 >> [stage_dir eco]/routed_timing.rpt
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 10} {
  global_route -start_incremental
  repair_new_paths $start_names 5 10 start buffers
  global_route -end_incremental -congestion_report_file [stage_dir eco]/congestion.rpt
  detailed_route -output_drc [stage_dir eco]/drc.rpt -droute_end_iter 64 -verbose 1
  extract_for_timing
}
set violations [regexp -all -line {^\s*violation type:} [read_file_text [stage_dir eco]/drc.rpt]]
puts "eco: $violations violations after detailed routing"
if {[report_moved "the stage"] > 0} {
  error "eco: start cells moved"
}
puts "eco: [expr {[llength [$block getInsts]] - $start_cells}] cells more than the base, fill aside"

count_hold_cells [stage_dir eco]/hold_cells.rpt $start_names

global_connect
check_supplies
save_stage eco
report_stage_timing eco
report_worst_slack -min -digits 1 >> [stage_dir eco]/timing.rpt
