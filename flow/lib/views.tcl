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

proc read_views {macros corners} {
  global platform_dir

  read_layouts $macros

  # the kit dates each cell group apart
  set groups {SIMPLE 211120 INVBUF 220122 AO 211120 OA 211120 SEQ 220123}

  define_corners {*}$corners
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
      foreach {group date} $groups {
        set file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
        read_liberty -corner $corner $file
      }
    }
    # the SRAMs have a typical view only, read at both corners
    foreach macro $macros {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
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
}
