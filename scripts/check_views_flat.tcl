# Flat port timing for the view check

# Stop with a verdict line on any error
proc fail {message} {
  puts "check_views_flat FAIL: $message"
  exit 1
}

if {[catch {

  # Find the inputs
  foreach name {FLOW_HOME FINAL_DIR SDC CORNER OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  set final_dir $::env(FINAL_DIR)
  foreach file [list $final_dir/6_final.odb $final_dir/6_final.spef $::env(SDC)] {
    if {![file readable $file]} {
      fail "$file not found"
    }
  }
  source flow/lce/setup.tcl
  set corner $::env(CORNER)
  if {![dict exists $corner_libraries $corner]} {
    fail "CORNER must be slow or fast, not $corner"
  }
  set_thread_count 4

  # Read the layout at one corner
  puts "Reading the $corner libraries and $final_dir"
  suppress_message STA 1212
  foreach library [dict get $corner_libraries $corner] {
    read_liberty $library
  }
  read_db $final_dir/6_final.odb
  read_spef $final_dir/6_final.spef

  # Read the functional constraints as the model was written from them
  # write_timing_model sets the port delays, port loads and derates aside and drives the
  # inputs ideally, so those lines are left out here and the derates unset.
  set handle [open $::env(SDC)]
  set text [read $handle]
  close $handle
  set kept {}
  set dropped 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay)\M} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped == 0} {
    fail "no port constraint found in $::env(SDC)"
  }
  set model_sdc [file rootname $::env(OUT)].sdc
  set handle [open $model_sdc w]
  puts $handle [join $kept \n]
  close $handle
  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  unset_timing_derate
  set_drive 0 [all_inputs]
  set data_inputs [all_inputs -no_clocks]
  puts "Timing $corner with $dropped port lines left out, derates unset and ideal drive"

  set out [open $::env(OUT) w]
  puts $out "corner $corner"

  # Measure setup and hold at every data input, one capture clock at a time
  # The input delay is set on the capture clock, so that no exception between the two
  # clocks applies, as with the unclocked arrival that write_timing_model uses. An arc's
  # figure is the largest over its endpoints: for setup the data delay less the capture
  # clock delay plus the setup time, for hold the clock delay less the data delay plus
  # the hold time. Endpoints are ranked by slack, which orders them the same way.
  set measured 0
  set clock_names {}
  foreach clock [all_clocks] {
    lappend clock_names [get_name $clock]
  }
  foreach clock [lsort $clock_names] {
    set_input_delay 0 -clock $clock $data_inputs
    foreach object $data_inputs {
      set port [get_full_name $object]
      foreach side {max min} {
        foreach rf {rise fall} {
          set best [dict create]
          foreach path_end [find_timing_paths -${rf}_from $object -to [get_clocks $clock] -path_delay $side \
            -group_path_count 8 -endpoint_path_count 1] {
            set edge [$path_end target_clk_edge]
            if {[$path_end is_unconstrained] || $edge eq "NULL"} {
              continue
            }
            set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
            set clock_delay [sta::time_sta_ui [$path_end target_clk_delay]]
            set margin [sta::time_sta_ui [$path_end margin]]
            set figure [expr {$side eq "max" ? $arrival - $clock_delay + $margin : $clock_delay - $arrival + $margin}]
            set key "[get_name [$path_end target_clk]] [$edge transition]"
            if {![dict exists $best $key] || $figure > [lindex [dict get $best $key] 0]} {
              dict set best $key [list $figure [get_full_name [$path_end pin]]]
            }
          }
          dict for {key entry} $best {
            lassign $entry figure endpoint
            puts $out [format "input %s %s %s %s %.3f %s" $port $rf [expr {$side eq "max" ? "setup" : "hold"}] \
              $key $figure $endpoint]
            incr measured
          }
        }
      }
    }
    unset_input_delay -clock $clock $data_inputs
  }
  puts "Measured [llength $data_inputs] inputs, $measured figures"

  # Measure clock-to-output at every output with no load, one launch clock at a time
  # A zero output delay on the launch clock ranks the paths by their arrival.
  set measured 0
  foreach clock [lsort $clock_names] {
    set_output_delay 0 -clock $clock [all_outputs]
    foreach object [all_outputs] {
      set port [get_full_name $object]
      foreach rf {rise fall} {
        foreach path_end [find_timing_paths -from [get_clocks $clock] -${rf}_to $object -path_delay max \
          -group_path_count 1 -endpoint_path_count 1] {
          set start [[$path_end path] start_path]
          puts $out [format "output %s %s %s %.3f %s" $port $rf $clock \
            [sta::time_sta_ui [$path_end data_arrival_time]] [get_full_name [$start pin]]]
          incr measured
        }
      }
    }
    unset_output_delay -clock $clock [all_outputs]
  }
  puts "Measured [llength [all_outputs]] outputs, $measured figures"

  # Record each clock's insertion delay
  tee -variable latency_report {report_clock_latency -digits 3}
  set clock ""
  set transition ""
  foreach line [split $latency_report \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      continue
    }
    if {[regexp {^(rise|fall) -> } $line -> transition]} {
      continue
    }
    if {[regexp {^(\s*)([-0-9.]+)\s+network latency (\S+)} $line -> lead value pin]} {
      set column [expr {[string length $lead$value] <= 8 ? "min" : "max"}]
      puts $out "latency $clock $transition $column $value $pin"
    }
  }

  # Record the physical ports and the grid shapes
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
    [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getIoType] \
          [$bterm getSigType] [[$box getTechLayer] getName] [expr {[$box xMin] / $units}] \
          [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] in {M8 M9}} {
          puts $out [format "grid %s %.3f %.3f %.3f %.3f" [[$sbox getTechLayer] getName] [expr {[$sbox xMin] / $units}] \
            [expr {[$sbox yMin] / $units}] [expr {[$sbox xMax] / $units}] [expr {[$sbox yMax] / $units}]]
        }
      }
    }
  }
  puts $out "end"
  close $out
  puts "check_views_flat PASS: wrote $::env(OUT)"

} message]} {
  fail "stopped: $message"
}
exit 0
