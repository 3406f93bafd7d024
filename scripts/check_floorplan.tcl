# Floorplan and scan check

# Targets of the specification
set aspect_target 2.5
set aspect_tolerance 0.01
set utilization_target 54.0
set utilization_tolerance 1.0
set channel_min 6.0
set chain_target 16
set top_signal_layer 7

# Pin edges by port pattern, with the half of the edge that the specification gives
set pin_rules {
  pix_in_*  west  north
  st_in_*   west  south
  st_out_*  east  north
  pix_out_* east  south
  h*        south any
  scan_*    south any
  clk       south any
  rst_n     south any
}

# Read the flow's settings
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/lce/setup.tcl
set build_dir build/lce
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set floorplan_file $build_dir/floorplan/2_floorplan.odb
set placed_file $build_dir/place/3_place.odb
set chain_file $build_dir/place/scan_chains.txt
foreach {variable name} {floorplan_file FLOORPLAN_DB placed_file PLACED_DB chain_file SCAN_CHAIN_LIST} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

set passed 0
set failed 0

# Print one result and count it
proc report {name ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $text"
  } else {
    incr failed
    puts "FAIL $name: $text"
  }
}

# Open a database of its own
proc open_block {file} {
  if {![file exists $file]} {
    puts "FAIL inputs: $file not found"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# Area of an instance's master in um2
proc master_area {inst units} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
}

# Highest metal number in a layer range such as M2-M7
proc top_metal {range} {
  set top 0
  foreach number [regexp -all -inline {[0-9]+} $range] {
    set top [expr {max($top, $number)}]
  }
  return $top
}

# Measure starting utilization before placement
puts "Reading $floorplan_file"
set block [open_block $floorplan_file]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match *TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $inst $units]}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
set utilization [expr {100.0 * $cell_area / $core_area}]
report utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.2f%% of a %.0f um2 core (target %.0f%% within %.0f point)" \
    $utilization $core_area $utilization_target $utilization_tolerance]

# Read the placed database
puts "Reading $placed_file"
set block [open_block $placed_file]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / double($units)}]
set core_height [expr {[$core dy] / double($units)}]

# Check the outline
set aspect [expr {$core_width / $core_height}]
report aspect_ratio [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] \
  [format "%.3f:1 for a %.1f x %.1f um core (target %.1f:1 within %.0f%%)" \
    $aspect $core_width $core_height $aspect_target [expr {100 * $aspect_tolerance}]]
report long_axis [expr {$core_width > $core_height}] \
  [format "core is %.1f um east-west and %.1f um north-south" $core_width $core_height]

# Collect macros west to east with the side their pins face
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pin_count
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set facing [expr {$pin_count == 0 ? "none" : ($pin_x / $pin_count < $middle ? "west" : "east")}]
  set group other
  foreach {pattern name} [list $pixel_buffer_macros pixel $parameter_macros parameter $writeback_macros writeback] {
    if {[string match $pattern [$inst getName]]} {
      set group $name
    }
  }
  lappend macros [list [$box xMin] $inst $group $facing]
}
set macros [lsort -integer -index 0 $macros]

# Check that every macro stands flush with the north edge
# Flush means inside the core with no room for a row above it, since the macro snaps to a grid.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($units)}]
set late {}
set highest 0.0
foreach entry $macros {
  set inst [lindex $entry 1]
  set offset [expr {([$core yMax] - [[$inst getBBox] yMax]) / double($units)}]
  set highest [expr {max($highest, $offset)}]
  if {$offset < 0 || $offset >= $row_height} {
    lappend late [format "%s %.3f um" [$inst getName] $offset]
  }
}
report macros_north [expr {[llength $macros] == 9 && ![llength $late]}] \
  [format "%d macros, at most %.3f um below the north edge (under one %.3f um row) %s" \
    [llength $macros] $highest $row_height $late]

# Check the group order west to east
set order {}
foreach entry $macros {
  lappend order [lindex $entry 2]
}
set planned {pixel pixel parameter parameter parameter writeback writeback writeback writeback}
report macro_order [expr {$order eq $planned}] "west to east: $order"

# Check facing pairs and their channels
# A macro whose pins face a neighbour nearer than the lane zone must share a channel with
# it: the neighbour faces back and the gap is at least the minimum channel.
set faults {}
set channels {}
for {set index 0} {$index < [llength $macros]} {incr index} {
  lassign [lindex $macros $index] x inst group facing
  set box [$inst getBBox]
  if {$facing eq "east"} {
    set neighbour [lindex $macros [expr {$index + 1}]]
    set edge [$core xMax]
    if {$neighbour ne ""} {
      set edge [[[lindex $neighbour 1] getBBox] xMin]
    }
    set gap [expr {($edge - [$box xMax]) / double($units)}]
  } elseif {$facing eq "west"} {
    set neighbour [expr {$index > 0 ? [lindex $macros [expr {$index - 1}]] : ""}]
    set edge [$core xMin]
    if {$neighbour ne ""} {
      set edge [[[lindex $neighbour 1] getBBox] xMax]
    }
    set gap [expr {([$box xMin] - $edge) / double($units)}]
  } else {
    lappend faults "[$inst getName] has no signal pins"
    continue
  }
  if {$gap >= $lane_zone_width} {
    continue
  }
  if {$gap < $channel_min} {
    lappend faults [format "%s faces %s across %.2f um" [$inst getName] $facing $gap]
  } elseif {$neighbour eq ""} {
    lappend faults "[$inst getName] faces the $facing core edge"
  } elseif {[lindex $neighbour 3] eq $facing} {
    lappend faults "[$inst getName] and [[lindex $neighbour 1] getName] face the same way"
  } elseif {$facing eq "east"} {
    lappend channels [list [$box xMax] [$box yMin] $edge [$box yMax] $gap]
  }
}
set widths {}
foreach channel $channels {
  lappend widths [format %.2f [lindex $channel 4]]
}
report macro_channels [expr {![llength $faults] && [llength $channels] > 0}] \
  "[llength $channels] channels of $widths um; [join [concat [llength $faults] faults $faults]]"

# Check that a keep-out covers each channel
set open {}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set covered 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set covered [expr {$covered + double($dx) * $dy}]
    }
  }
  if {$covered < 0.9 * $area} {
    lappend open [format "%.1f-%.1f um" [expr {$x0 / double($units)}] [expr {$x1 / double($units)}]]
  }
}
report keep_outs [expr {[llength $channels] > 0 && ![llength $open]}] \
  "[llength $channels] channels, [llength $open] without a placement blockage $open"

# Check pin edges
set misplaced {}
set checked 0
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule ""
  foreach {pattern edge half} $pin_rules {
    if {[string match $pattern $name]} {
      set rule [list $edge $half]
      break
    }
  }
  if {$rule eq ""} {
    lappend misplaced "$name has no planned edge"
    continue
  }
  lassign $rule edge half
  set box [$bterm getBBox]
  set found [dict create \
    west [expr {[$box xMin] <= [$die xMin]}] east [expr {[$box xMax] >= [$die xMax]}] \
    south [expr {[$box yMin] <= [$die yMin]}] north [expr {[$box yMax] >= [$die yMax]}]]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set in_half [expr {$half eq "any" || ($half eq "north") == ($middle_y > $die_middle_y)}]
  if {![dict get $found $edge] || !$in_half} {
    lappend misplaced "$name off the [expr {$half eq "any" ? "" : "$half half of the "}]$edge edge"
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {[top_metal $layer] > $top_signal_layer} {
        lappend misplaced "$name on $layer"
      }
    }
  }
  incr checked
}
report pin_edges [expr {$checked > 0 && ![llength $misplaced]}] \
  "$checked pins, [llength $misplaced] misplaced [lrange $misplaced 0 9]"

# Check routing layers in the settings
set signal_top [top_metal $signal_layers]
set clock_top [top_metal $clock_layers]
report routing_layers [expr {$signal_top <= $top_signal_layer && $clock_top <= $top_signal_layer}] \
  "signals on $signal_layers, clocks on $clock_layers (top M$top_signal_layer)"

# Read the chain list
if {![file exists $chain_file]} {
  report scan_chains 0 "$chain_file not found"
  puts "Floorplan check: $passed passed, $failed failed"
  exit 1
}
set listed [dict create]
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    chain {
      set chain [lindex $words 1]
      dict set listed $chain [list]
    }
    flop {
      dict lappend listed $chain [string map {\\ {}} [lindex $words 1]]
    }
  }
}
close $handle

# Follow each chain in the database from scan_in to scan_out
# The list must agree with the wiring, so that its lengths are the real ones. Buffers and
# inverters that repair put on a chain net are followed through.
proc scan_step {net out_net} {
  global lockup_cell
  set loads {}
  set ended 0
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {$net eq $out_net} {
      set ended 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && $master eq $lockup_cell)} {
        lappend loads $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)[^_]*_ASAP7} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return [list $ended $loads]
}

set lengths {}
set mismatches {}
set total 0
for {set chain 0} {$chain < $chain_target} {incr chain} {
  set port [$block findBTerm "$scan_in_pattern\[$chain\]"]
  set out_port [$block findBTerm "$scan_out_pattern\[$chain\]"]
  if {$port eq "NULL" || $out_port eq "NULL" || [$port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
    lappend mismatches "chain $chain has no scan ports"
    continue
  }
  set net [$port getNet]
  set flops {}
  set ended 0
  while {$net ne "NULL" && [llength $flops] <= 100000} {
    lassign [scan_step $net [$out_port getNet]] ended loads
    if {$ended || [llength $loads] != 1} {
      break
    }
    set inst [lindex $loads 0]
    if {[[$inst getMaster] getName] eq $lockup_cell} {
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend flops [string map {\\ {}} [$inst getName]]
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {!$ended} {
    lappend mismatches "chain $chain breaks after [llength $flops] flops"
  } elseif {![dict exists $listed $chain] || [dict get $listed $chain] ne $flops} {
    lappend mismatches "chain $chain differs from the list"
  }
  lappend lengths [llength $flops]
  incr total [llength $flops]
}

# Count every scan flop
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
report scan_chains [expr {[dict size $listed] == $chain_target && [llength $lengths] == $chain_target \
  && $spread >= 0 && $spread <= 1 && $total == $scan_flops && ![llength $mismatches]}] \
  "[dict size $listed] chains listed, $total of $scan_flops scan flops traced, lengths [lsort -integer -unique $lengths] [join $mismatches {, }]"

puts "Floorplan check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
