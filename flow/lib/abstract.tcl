# An abstract of the routed block in which every metal layer up to top_layer is closed over the whole outline,
# including the layers that only the router will fill, and whose supply pins are the straps on supply_layer. The
# metal obstructions come out 23 nm beyond the outline, over the wires that the next level brings to the pins,
# though no metal of the block lies there. They are cut back to the outline.
proc write_block_abstract {path top_layer supply_layer} {
  write_abstract_lef -bloat_occupied_layers $path

  set layers {}
  for {set index 1} {"M$index" ne $top_layer} {incr index} {
    lappend layers M$index
  }
  lappend layers $top_layer

  set lef [read_file_text $path]
  regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> width height
  regexp {\n  OBS\n(.*?)\n  END\n} $lef -> obstructions
  set clipped {}
  set covered {}
  set layer ""
  foreach line [split $obstructions \n] {
    if {[regexp {LAYER (\S+) ;} $line -> name]} {
      set layer $name
    } elseif {$layer in $layers && [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
      set x0 [expr {max($x0, 0)}]
      set y0 [expr {max($y0, 0)}]
      set x1 [expr {min($x1, $width)}]
      set y1 [expr {min($y1, $height)}]
      set line [format "%sRECT  %s %s %s %s ;" $indent $x0 $y0 $x1 $y1]
      if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} {
        dict set covered $layer 1
      }
    }
    lappend clipped $line
  }
  set lef [string map [list $obstructions [join $clipped \n]] $lef]
  write_file_text $path $lef

  foreach layer $layers {
    if {![dict exists $covered $layer]} {
      error "abstract: the obstruction on $layer does not cover the outline"
    }
  }
  foreach supply {VDD VSS} {
    if {![regexp "PIN $supply\\s.*?USE (POWER|GROUND) ;\\s*PORT\\s*LAYER $supply_layer ;" $lef]} {
      error "abstract: $supply has no pin on $supply_layer"
    }
  }
}
