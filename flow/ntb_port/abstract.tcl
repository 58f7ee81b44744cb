foreach file [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
  source $file
}

read_layouts {fakeram_256x128 fakeram7_64x256}
read_db $::env(FLOW_RESULTS)/final/ntb_port.odb

# Every layer of the partition, M1 to M6, is closed to the top over the whole outline, including the layers that only
# the router will fill. The supply pins are the M6 straps.
write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEW)

# The metal obstructions come out 23 nm beyond the outline, over the wires that the top brings to the pins, though
# no metal of the partition lies there. They are cut back to the outline.
set lef [read_file_text $::env(FLOW_VIEW)]
regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> width height
regexp {\n  OBS\n(.*?)\n  END\n} $lef -> obstructions
set clipped {}
set layer ""
foreach line [split $obstructions \n] {
  if {[regexp {LAYER (\S+) ;} $line -> name]} {
    set layer $name
  } elseif {[regexp {^M[1-6]$} $layer] && [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
    set line [format "%sRECT  %s %s %s %s ;" $indent [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
      [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
  }
  lappend clipped $line
}
set lef [string map [list $obstructions [join $clipped \n]] $lef]
write_file_text $::env(FLOW_VIEW) $lef

set obstructions [join $clipped \n]
set covered {}
set layer ""
foreach line [split $obstructions \n] {
  if {[regexp {LAYER (\S+) ;} $line -> name]} {
    set layer $name
  } elseif {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] &&
            $x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} {
    dict set covered $layer 1
  }
}
foreach layer {M1 M2 M3 M4 M5 M6} {
  if {![dict exists $covered $layer]} {
    error "abstract: the obstruction on $layer does not cover the outline"
  }
}
foreach supply {VDD VSS} {
  if {![regexp "PIN $supply\\s.*?USE (POWER|GROUND) ;\\s*PORT\\s*LAYER M6 ;" $lef]} {
    error "abstract: $supply has no pin on M6"
  }
}
