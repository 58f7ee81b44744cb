set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc read_layouts {macros} {
  global platform_dir

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# The Liberty files of one corner: the kit's cells of each threshold, then the macros.
proc corner_liberty_files {corner macros} {
  global platform_dir

  # the kit dates each cell group apart
  set groups {SIMPLE 211120 INVBUF 220122 AO 211120 OA 211120 SEQ 220123}

  set tag [string toupper $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} $groups {
      lappend files [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
    }
  }
  # the SRAMs have a typical view only, read at both corners
  foreach macro $macros {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  return $files
}

proc read_views {macros corners} {
  read_layouts $macros
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_liberty_files $corner $macros] {
      read_liberty -corner $corner $file
    }
  }
}

# A further mode of constraints, timed at each corner in a scene of its own (CORNER_MODE) from the libraries that
# corner_files gives for the corner. The first mode, read before, is the one that commands go back to.
proc read_mode {mode sdc corners corner_files} {
  read_constraints [list $sdc] $mode
  foreach corner $corners {
    define_scene ${corner}_$mode -mode $mode -liberty [{*}$corner_files $corner]
  }
}

# the names of the session's timing scenes: one for each corner and mode
proc timing_scenes {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# A timing view of the routed block at one corner, the only one loaded. The model takes the driving cell into every
# arc (25 ps), and a view made with the slow driver is wrong at the other corners, so the SDC is read here without
# its set_driving_cell lines.
proc write_block_timing_model {sdc_source spef view corner} {
  set name [[ord::get_db_block] getName]
  set tag [string toupper $corner]
  set sdc [write_filtered_sdc $sdc_source [file join [file dirname $view] func_$tag.sdc] {{^set_driving_cell\s}}]
  set ::clock_tree_built 1
  read_constraints $sdc
  set_wire_values
  read_spef $spef
  write_timing_model -library_name ${name}_$tag -cell_name $name $view

  # The view gives the earliest and latest clock paths inside the block, not where its registers stand between them.
  # The mean arrival at its registers, the reference of its port budgets, is written beside the view for the level
  # above, whose tree puts it at the mean of its own registers.
  write_file_text [file rootname $view].latency "clk [format %.2f [mean_clock_arrival clk]]\n"
}
