# An abstract of the routed block in which every metal layer up to top_layer is closed over the whole outline,
# including the layers that only the router will fill, and whose supply pins are the straps on supply_layer. The
# metal obstructions come out 23 nm beyond the outline on every side, also where the next level brings its wires to
# the pins and the block has no metal. They are cut back to the outline, and the block's supply metal beyond the
# outline is added back as obstructions of its own: the cell rails on the outline's edges, and the via stacks and
# strap ends on those rails, whose M3 to M5 reach 12 to 23 nm out. Without them the next level's router sees none of
# it and may bring a wire within the spacing rule of it. Each added obstruction stops 1 nm short of the outline: the
# router joins touching obstructions into one polygon and cuts it into rectangles again, whose new edges across the
# outline then lie beside pins (at the top, four M3 spacing faults at a pin 9 nm from such an edge, and 24 M6 shorts
# where the router reached pins from above instead). No wire fits in the 1 nm, and the far edges are the metal's own.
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
  set beyond [supply_metal_beyond_outline $layers]
  if {[dict size $beyond] == 0} {
    error "abstract: no supply metal lies beyond the outline, not even the rails on its edges"
  }
  dict for {layer rects} $beyond {
    lappend clipped "    LAYER $layer ;"
    foreach rect $rects {
      lappend clipped [format "      RECT  %s %s %s %s ;" {*}$rect]
    }
  }
  set lef [string map [list $obstructions [join $clipped \n]] $lef]
  write_file_text $path $lef
  dict for {layer rects} $beyond {
    puts "abstract: [llength $rects] obstructions on $layer for supply metal beyond the outline"
  }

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

# {layer {{x0 y0 x1 y1} ...}}, in microns in the block's frame: the parts beyond the die area of the special nets'
# wires and via shapes on the given layers. Only special nets are read: the block's signal wires end at its pins,
# inside the outline.
proc supply_metal_beyond_outline {layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set left [$die xMin]
  set bottom [$die yMin]
  set right [$die xMax]
  set top [$die yMax]
  set gap [expr {max(1, round($dbu * 0.001))}]
  set found {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set shapes {}
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          foreach box [$via getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          }
        } else {
          lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        foreach shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          if {$layer ni $layers} {
            continue
          }
          # the parts below and above the outline at the shape's full width, then those left and right of it, each
          # $gap short of the outline
          set parts {}
          if {$y0 < $bottom} {
            lappend parts [list $x0 $y0 $x1 [expr {min($y1, $bottom - $gap)}]]
          }
          if {$y1 > $top} {
            lappend parts [list $x0 [expr {max($y0, $top + $gap)}] $x1 $y1]
          }
          set inner_y0 [expr {max($y0, $bottom)}]
          set inner_y1 [expr {min($y1, $top)}]
          if {$inner_y0 < $inner_y1} {
            if {$x0 < $left} {
              lappend parts [list $x0 $inner_y0 [expr {min($x1, $left - $gap)}] $inner_y1]
            }
            if {$x1 > $right} {
              lappend parts [list [expr {max($x0, $right + $gap)}] $inner_y0 $x1 $inner_y1]
            }
          }
          foreach part $parts {
            lassign $part px0 py0 px1 py1
            if {$px0 >= $px1 || $py0 >= $py1} {
              continue
            }
            set rect {}
            foreach value [list [expr {$px0 - $left}] [expr {$py0 - $bottom}] [expr {$px1 - $left}] [expr {$py1 - $bottom}]] {
              lappend rect [regsub {\.?0+$} [format %.4f [expr {double($value) / $dbu}]] ""]
            }
            dict set seen $layer $rect 1
          }
        }
      }
    }
  }
  foreach layer $layers {
    if {[info exists seen] && [dict exists $seen $layer]} {
      dict set found $layer [lsort -dictionary [dict keys [dict get $seen $layer]]]
    }
  }
  return $found
}
