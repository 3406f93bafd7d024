# Clock tree arrivals

proc fail {message} {
  puts "report_clock_tree FAIL: $message"
  exit 1
}

if {[catch {

  # Find the inputs
  foreach name {ODB SPEF_DIR SDC FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  if {![file readable $::env(ODB)]} {
    fail "ODB not found: $::env(ODB)"
  }

  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set corner $::env(CORNER)
  set spef $::env(SPEF_DIR)/$corner.spef
  if {![file readable $spef]} {
    fail "no parasitics for $corner: $spef"
  }

  # Read one corner a session, as sign-off does
  suppress_message STA 1212
  foreach flavour {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach library [glob $library_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*.lib.gz] {
        read_liberty $library
      }
    }
    read_liberty $library_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram_256x64 fakeram7_256x32} {
    read_liberty $library_dir/$macro.lib
  }
  puts "Reading $::env(ODB) and $spef"
  read_db $::env(ODB)
  read_spef $spef
  set ::SIGNOFF_MODE func
  set ::SIGNOFF_CORNER $corner
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  # Sort the clock pins of flops, macros, clock gates and lockups by tree
  set groups [dict create]
  set slews [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      set kind registers
    } elseif {[string match fakeram* $master]} {
      set kind macros
    } elseif {[string match ICG* $master]} {
      set kind gates
    } elseif {[string match DLL* $master]} {
      set kind latches
    } else {
      continue
    }
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
      set group "[get_full_name $clock] $kind"
      dict lappend groups $group [get_property $pin arrival_max_rise]
      if {![dict exists $slews $group] || $slew > [lindex [dict get $slews $group] 0]} {
        dict set slews $group [list $slew [get_full_name $pin]]
      }
    }
  }
  foreach group {"clk registers" "clk macros" "hclk registers"} {
    if {![dict exists $groups $group]} {
      fail "no $group found at $corner"
    }
  }

  # Print insertion delay and skew in ps
  puts [format "%-6s %-16s %6s %9s %9s %9s %9s %9s" corner tree sinks "min ps" "mean ps" "max ps" \
    "skew ps" "slew ps"]
  set rows 0
  dict for {group arrivals} $groups {
    set sorted [lsort -real $arrivals]
    set sum 0.0
    foreach value $arrivals {
      set sum [expr {$sum + $value}]
    }
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    puts [format "%-6s %-16s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $corner $group [llength $arrivals] \
      $low [expr {$sum / [llength $arrivals]}] $high [expr {$high - $low}] \
      [lindex [dict get $slews $group] 0]]
    incr rows
  }

  # Name the pin with the slowest edge of each tree
  dict for {group entry} $slews {
    puts [format "%-6s %-16s slowest clock edge %.1f ps at %s" $corner $group {*}$entry]
  }
  puts "report_clock_tree PASS: $rows trees reported at $corner"

} error]} {
  fail "stopped: $error"
}
