# lce floorplan

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/lce/setup.tcl
source $flow_dir/lib/flow.tcl
source $flow_dir/lce/scan.tcl

load_design $build_dir/synth/1_synth.v

# Swap flops before sizing, so the core is sized for the scan netlist
swap_scan_flops

# Draw the fixed outline and report its starting utilization
set figures [design_figures]
set cell_area [dict get $figures cell_area_um2]
set macro_area [dict get $figures macro_area_um2]
lassign $core_box core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "Core %.3f x %.3f um holds %.0f um2 of cells and %.0f um2 of macros at %.1f%%" \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
initialize_floorplan -site asap7sc7p5t -die_area [concat 0 0 $die_size] -core_area $core_box
source $platform/openRoad/make_tracks.tcl

# Separate tie cells from their loads
repair_tie_fanout -separation 1 */$tie_low/L
repair_tie_fanout -separation 1 */$tie_high/H

# Find the macro groups
set pixel [find_macros $pixel_buffer_macros]
set parameter [find_macros $parameter_macros]
set writeback [find_macros $writeback_macros]
set macros [find_instances fakeram*]
if {[llength $pixel] + [llength $parameter] + [llength $writeback] != [llength $macros]} {
  error "macros outside the pixel buffer, parameter and write-back groups"
}

# Place a row of macros from x eastward, flush with the north edge
# Macros of a pair face each other across a channel, the west one mirrored so that its
# pins, which stand on the west edge in R0, face east. A macro left alone faces east.
proc place_macro_row {macros x top} {
  global macro_channel macro_gap
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set channels {}
  set index 0
  foreach macro $macros {
    set master [$macro getMaster]
    set width [expr {[$master getWidth] / double($units)}]
    set height [expr {[$master getHeight] / double($units)}]
    set paired [expr {$index % 2 == 1}]
    set last [expr {$index == [llength $macros] - 1}]
    set orientation [expr {$paired ? "R0" : "MY"}]
    set y [expr {$top - $height}]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation

    # Step down one M4 pitch where snapping pins to tracks pushed the macro past the edge
    set box [$macro getBBox]
    if {[$box yMax] > round($top * $units)} {
      $macro setPlacementStatus PLACED
      lassign [$macro getLocation] x_origin y_origin
      $macro setLocation $x_origin [expr {$y_origin - round(0.048 * $units)}]
      set box [$macro getBBox]
    }
    set x [expr {[$box xMax] / double($units)}]
    if {!$paired && !$last} {
      lappend channels [list $x [expr {$top - $height}] [expr {$x + $macro_channel}] $top]
      set x [expr {$x + $macro_channel}]
    } else {
      set x [expr {$x + $macro_gap}]
    }
    incr index
  }
  return [list [expr {$x - $macro_gap}] $channels]
}

# Measure a row before placing it
proc row_width {macros} {
  global macro_channel macro_gap
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set width 0.0
  set index 0
  foreach macro $macros {
    set width [expr {$width + [[$macro getMaster] getWidth] / double($units)}]
    if {$index < [llength $macros] - 1} {
      set width [expr {$width + ($index % 2 == 0 ? $macro_channel : $macro_gap)}]
    }
    incr index
  }
  return $width
}

# Place the west group: pixel buffer, then parameter memories
lassign [place_macro_row $pixel $core_left $core_top] west_end pixel_channels
lassign [place_macro_row $parameter [expr {$west_end + $macro_gap}] $core_top] west_end parameter_channels

# Place the write-back group at the east end, leaving a strip for the output registers
set output_strip 10.0
set east_width [row_width $writeback]
set east_start [expr {$core_right - $output_strip - $east_width}]
lassign [place_macro_row $writeback $east_start $core_top] east_end writeback_channels
set lane_zone [expr {$east_start - $west_end}]
puts [format "Lane zone %.1f um wide between %.1f and %.1f um" $lane_zone $west_end $east_start]
if {$lane_zone < $lane_zone_width} {
  error [format "lane zone %.1f um is narrower than %.1f um" $lane_zone $lane_zone_width]
}
foreach macro $macros {
  $macro setPlacementStatus FIRM
}

# Keep logic out of the channels so that hold buffers on the macro pins fit there
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach channel [concat $pixel_channels $parameter_channels $writeback_channels] {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
  $blockage setSoft
}

# Names of the ports that match the patterns
proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [lsearch -exact $names [$bterm getName]] < 0} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary $names]
}

# Keep each interface on its edge: inputs west, outputs east, fabric and test south
lassign $die_size die_width die_height
set middle_y [expr {$die_height / 2}]
set middle_x [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [ports pix_in_*] -region left:$middle_y-$die_height
set_io_pin_constraint -pin_names [ports st_in_*] -region left:0-$middle_y
set_io_pin_constraint -pin_names [ports st_out_*] -region right:$middle_y-$die_height
set_io_pin_constraint -pin_names [ports pix_out_*] -region right:0-$middle_y
set_io_pin_constraint -pin_names [ports h* scan_*] -region bottom:0-$west_end
set_io_pin_constraint -pin_names [ports clk rst_n] \
  -region bottom:[expr {$middle_x - 5}]-[expr {$middle_x + 5}]

# Spread the pins so that their wires leave the edge on separate tracks
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.4

# Add taps and end caps, and cut rows beside the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.0 -halo_width_y 1.0

source $flow_dir/lce/pdn.tcl

# Record the floorplan
save_stage floorplan 2_floorplan.odb
set figures [dict merge [design_figures] [dict create sdc_misses $sdc_misses]]
record_run floorplan $figures
