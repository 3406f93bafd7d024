# Flow procedures

set flow_start [clock seconds]
set flow_scan_enable 1
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Read every Liberty file once, for the scenes to pick from
proc load_libraries {} {
  global corner_libraries

  # Silence the kit's known Liberty quirks: arcs that differ between corners, timing
  # groups on output pins, and macro views that both corners share
  suppress_message STA 1111
  suppress_message STA 1212
  suppress_message STA 1140

  foreach corner {slow fast} {
    foreach library [dict get $corner_libraries $corner] {
      read_liberty $library
    }
  }
}

# Open a netlist or a stage database with a scene for each mode and corner
# Once the tree is built, a session holds one mode, because the SDC's mean-arrival measure
# reads the clocks of every mode's paths but finds only its own mode's clocks.
proc load_design {source {modes func} {corners {slow fast}}} {
  global tech_lef cell_lefs design threads corner_libraries sdc_misses
  set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  if {$built && [llength $modes] > 1} {
    error "one mode a session once the tree is built"
  }
  set_thread_count $threads
  load_libraries
  if {[file extension $source] eq ".v"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    read_verilog $source
    link_design $design
  } else {
    read_db $source
  }

  # Pair each mode with both corners, then set parasitics and read the constraints
  # The scenes come first so that the SDC can measure the built tree's mean arrival.
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
    }
  }
  set_parasitics
  set misses 0
  foreach mode $modes {
    set_mode $mode
    load_constraints $mode
    incr misses $sdc_misses
  }
  set sdc_misses $misses
  set_mode [lindex $modes 0]
  if {$built} {
    propagate_clocks $modes
  }
}

# Time every mode with the built tree
proc propagate_clocks {modes} {
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $modes 0]
}

# Set wire parasitics
proc set_parasitics {} {
  global platform clock_wire_layer
  source $platform/setRC.tcl

  # The platform leaves M8 and M9 without resistance, which stops drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

  # Estimate clock wires on M5, where the tree is routed
  set_wire_rc -clock -layer $clock_wire_layer
}

# Read a mode's SDC and count names that match nothing
proc load_constraints {mode} {
  global cell_derate macro_derate macro_masters sdc_misses
  set sdc $::env(SDC_[string toupper $mode])
  if {![file exists $sdc]} {
    error "constraints for mode $mode not found: $sdc"
  }

  # Set derates first so that an SDC of its own can replace them
  set_timing_derate -early [expr {1.0 - $cell_derate}]
  set_timing_derate -late [expr {1.0 + $cell_derate}]
  foreach macro $macro_masters {
    set cells [get_lib_cells */$macro]
    set_timing_derate -cell_delay -early [expr {1.0 - $macro_derate}] $cells
    set_timing_derate -cell_delay -late [expr {1.0 + $macro_derate}] $cells
  }

  tee -variable sdc_log [list read_sdc $sdc]
  set sdc_misses [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matched no)} $sdc_log]
  puts "Constraints $sdc read for mode $mode, $sdc_misses names match nothing"

  # Hold scan_en low in the built functional mode, as sign-off does, since the shift mode
  # gets its own repair. Before the tree the net stays free, so that it gets a buffer tree.
  global scan_enable_port flow_scan_enable
  set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  if {$flow_scan_enable && $built && $mode eq "func"} {
    set_case_analysis 0 [get_ports $scan_enable_port]
  }

  # Free scan_en in the shift mode, because OpenSTA passes no clock edge through a clock
  # gate with a constant test enable, and the gated registers would get no hold repair
  if {$flow_scan_enable && $mode eq "shift"} {
    unset_case_analysis [get_ports $scan_enable_port]
  }
}

# Find macro instances of a group by name
proc find_macros {pattern} {
  global macro_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

# Order instances by name, bank 0 first
proc compare_names {first second} {
  return [string compare -nocase [$first getName] [$second getName]]
}

# Instances of masters matching a pattern
proc find_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Snap a length down to a grid
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Measure cells, area and utilization
proc design_figures {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match *TAPCELL* [$master getName]] || [$master isFiller]} {
      incr physical
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
  set figures [dict create cells $cells cell_area_um2 [format %.0f $cell_area] \
    macro_area_um2 [format %.0f $macro_area]]
  if {$core_area > 0} {
    dict set figures core_um [format %.1fx%.1f [expr {[$core dx] / double($units)}] \
      [expr {[$core dy] / double($units)}]]
    dict set figures utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]
  }
  return $figures
}

# Share of cells in each threshold flavour
proc flavour_figures {} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  set figures [dict create]
  dict for {flavour count} $counts {
    dict set figures [string tolower $flavour]vt_pct [format %.1f [expr {100.0 * $count / max(1, $total)}]]
  }
  return $figures
}

# Save a picture of the layout without the power grid
proc save_layout_image {file} {
  save_image -resolution 0.2 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $file
}

# Worst slacks in ps over both corners
proc timing_figures {} {
  set figures [dict create]
  dict set figures wns_ps [format %.0f [expr {min(0.0, [sta::worst_slack_cmd max] * 1e12)}]]
  dict set figures tns_ps [format %.0f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  dict set figures setup_ps [format %.0f [expr {[sta::worst_slack_cmd max] * 1e12}]]
  dict set figures hold_ps [format %.0f [expr {[sta::worst_slack_cmd min] * 1e12}]]
  return $figures
}

# Append one line of figures to the run record
proc record_run {stage figures} {
  global flow_start
  dict set figures runtime_s [expr {[clock seconds] - $flow_start}]
  set line "stage=$stage"
  dict for {key value} $figures {
    append line " $key=$value"
  }
  puts $line
  set record $::env(RUN_RECORD)
  file mkdir [file dirname $record]
  set handle [open $record a]
  puts $handle "[clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $::env(RUN_NAME) $line"
  close $handle
}

# Write a stage database
proc save_stage {stage file} {
  global build_dir
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$file
}
