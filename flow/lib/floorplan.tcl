# the pattern is matched against the instance name without the escapes of its brackets
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] == $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc macro_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# place_macro moves the macro by up to one track so that its pins land on the routing grid
proc place_sram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  return [macro_box $inst]
}

proc remove_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= round($x0 * $dbu) && [$box xMax] <= round($x1 * $dbu) &&
        [$box yMax] > round($y0 * $dbu) && [$box yMin] < round($y1 * $dbu)} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  return $removed
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
