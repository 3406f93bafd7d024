# lce LEF abstract

set build_dir $::env(BUILD_DIR)
set final_dir $build_dir/final
set handoff_dir $build_dir/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff_dir $::env(HANDOFF_DIR)
}
file mkdir $handoff_dir
read_db $final_dir/6_final.odb
set block [ord::get_db_block]
set design [$block getName]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]

# Signal layers take an obstruction over the whole block, the grid layers only on the grid
set full_layers {M1 M2 M3 M4 M5 M6 M7}
set grid_layers {M8 M9}
set pin_layer M9

# Format a length or a box in microns from the die corner
proc microns {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}
proc rect {box} {
  global x0 y0
  return "RECT [microns [expr {[$box xMin] - $x0}]] [microns [expr {[$box yMin] - $y0}]]\
    [microns [expr {[$box xMax] - $x0}]] [microns [expr {[$box yMax] - $y0}]] ;"
}

# Write the header and the outline
set lines {}
lappend lines "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;"
lappend lines "UNITS" "  DATABASE MICRONS $units ;" "END UNITS" ""
lappend lines "MACRO $design" "  CLASS BLOCK ;" "  ORIGIN [microns [expr {-$x0}]] [microns [expr {-$y0}]] ;"
lappend lines "  FOREIGN $design 0 0 ;" "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;" "  SYMMETRY X Y ;"

# Write the pins as placed, signals first, and keep the supply pin shapes
set signal_count 0
set supply_count 0
set pin_boxes {}
set terms [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]]
foreach supply {0 1} {
  foreach bterm $terms {
    set type [$bterm getSigType]
    if {($type in {POWER GROUND}) != $supply} {
      continue
    }
    set by_layer [dict create]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        dict lappend by_layer $layer [rect $box]
        if {$supply} {
          lappend pin_boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![dict size $by_layer]} {
      error "port [$bterm getName] has no pin shape"
    }
    if {$supply && [dict keys $by_layer] ne $pin_layer} {
      error "supply port [$bterm getName] has pins on [dict keys $by_layer], not on $pin_layer alone"
    }
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
    lappend lines "  PIN [$bterm getName]" "    DIRECTION $direction ;" "    USE $type ;" "    PORT"
    dict for {layer rects} $by_layer {
      lappend lines "      LAYER $layer ;"
      foreach line $rects {
        lappend lines "        $line"
      }
    }
    lappend lines "    END" "  END [$bterm getName]"
    if {$supply} {
      incr supply_count
    } else {
      incr signal_count
    }
  }
}

# Collect the grid shapes on the top layers
# A via counts with its whole outline on both of its metals.
set grid [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set shape [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {![$sbox isVia]} {
        set layers [[$sbox getTechLayer] getName]
      } else {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $grid_layers} {
          dict lappend grid $layer $shape
        }
      }
    }
  }
}

# Test whether a shape lies inside one of a list of boxes, or only a larger one
proc inside {shape boxes {strict 0}} {
  lassign $shape x1 y1 x2 y2
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {!($strict && $box eq $shape) && $x1 >= $bx1 && $y1 >= $by1 && $x2 <= $bx2 && $y2 <= $by2} {
      return 1
    }
  }
  return 0
}

# Write the obstructions, leaving out grid shapes inside a pin or inside another shape
lappend lines "  OBS"
foreach layer $full_layers {
  lappend lines "    LAYER $layer ;" "      [rect $die]"
}
set obstruction_counts {}
foreach layer $grid_layers {
  set shapes {}
  set pins {}
  foreach pin $pin_boxes {
    if {[lindex $pin 0] eq $layer} {
      lappend pins [lrange $pin 1 end]
    }
  }
  if {[dict exists $grid $layer]} {
    set drawn [lsort -unique [dict get $grid $layer]]
    foreach shape $drawn {
      if {![inside $shape $pins] && ![inside $shape $drawn 1]} {
        lappend shapes $shape
      }
    }
  }
  lappend obstruction_counts "$layer [llength $shapes]"
  if {![llength $shapes]} {
    continue
  }
  lappend lines "    LAYER $layer ;"
  foreach shape $shapes {
    lassign $shape xa ya xb yb
    lappend lines [format "      RECT %s %s %s %s ;" [microns [expr {$xa - $x0}]] [microns [expr {$ya - $y0}]] \
      [microns [expr {$xb - $x0}]] [microns [expr {$yb - $y0}]]]
  }
}
lappend lines "  END" "END $design" "" "END LIBRARY"

set lef_file $handoff_dir/$design.lef
set handle [open $lef_file w]
puts $handle [join $lines \n]
close $handle
puts "Wrote $lef_file: $signal_count signal pins, $supply_count supply pins,\
  grid obstructions [join $obstruction_counts {, }]"
