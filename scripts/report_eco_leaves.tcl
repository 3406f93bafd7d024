# Clock leaves that an ECO gave new sinks, with the slew at each of their clock pins
#
# ADDED lists the cells that the ECO added (scripts/eco_added_cells.py). Every clock net that
# reaches the clock pin of an added flop, latch or clock gate is a leaf that the ECO loaded; the
# report gives its driver, its sinks (all and added) and the slowest clock edge among its sinks
# at one corner, read with the corner's parasitics. It fails when an added sequential cell is not
# in the database or has no clock net, when no added sequential cell is listed, or when a sink
# has no slew.

proc fail {message} {
  puts "report_eco_leaves FAIL: $message"
  exit 1
}

if {[catch {

  foreach name {ODB SPEF_DIR SDC FLOW_HOME CORNER ADDED} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  foreach name {ODB ADDED} {
    if {![file readable $::env($name)]} {
      fail "$name not found: $::env($name)"
    }
  }
  set corner $::env(CORNER)
  set spef $::env(SPEF_DIR)/$corner.spef
  if {![file readable $spef]} {
    fail "no parasitics for $corner: $spef"
  }

  # Added sequential cells by name, without DEF escapes
  set sequential [dict create]
  set handle [open $::env(ADDED)]
  set line_number 0
  while {[gets $handle line] >= 0} {
    incr line_number
    if {[llength $line] != 2} {
      fail "cannot read line $line_number of $::env(ADDED): $line"
    }
    lassign $line name master
    if {[regexp {^(SDF|DFF|ICG|DLL)} $master]} {
      dict set sequential [string map {\\ {}} $name] $master
    }
  }
  close $handle
  if {[dict size $sequential] == 0} {
    fail "no added flop, latch or clock gate in $::env(ADDED)"
  }

  # Read one corner a session, as sign-off does
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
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

  # Sort every clock pin by its net, and mark the nets that reach an added cell
  set net_pins [dict create]
  set leaves [dict create]
  set found [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set cell [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    set nets [get_nets -of_objects $pin]
    if {[llength $nets] == 0} {
      if {[dict exists $sequential $cell]} {
        fail "added cell $cell has no clock net"
      }
      continue
    }
    set net [get_full_name $nets]
    dict lappend net_pins $net $pin
    if {[dict exists $sequential $cell]} {
      dict set found $cell 1
      dict lappend leaves $net $cell
    }
  }
  dict for {cell master} $sequential {
    if {![dict exists $found $cell]} {
      fail "added $master $cell is not in the database or has no clock pin"
    }
  }

  # One row a leaf, slowest first
  set rows {}
  set worst {0 none}
  dict for {net cells} $leaves {
    set drivers [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    set driver [expr {[llength $drivers] ? [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name] : "port"}]
    set net_worst {0 none}
    foreach pin [dict get $net_pins $net] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= 0} {
        fail "no slew at [get_full_name $pin]"
      }
      if {$slew > [lindex $net_worst 0]} {
        set net_worst [list $slew [get_full_name $pin]]
      }
    }
    if {[lindex $net_worst 0] > [lindex $worst 0]} {
      set worst $net_worst
    }
    lappend rows [list $net $driver [llength [dict get $net_pins $net]] [llength $cells] {*}$net_worst]
  }
  puts [format "%-6s %-28s %-22s %6s %6s %8s  %s" corner leaf driver sinks added "slew ps" "slowest pin"]
  foreach row [lsort -real -decreasing -index 4 $rows] {
    lassign $row net driver sinks added slew pin
    puts [format "%-6s %-28s %-22s %6d %6d %8.1f  %s" $corner $net $driver $sinks $added $slew $pin]
  }
  puts [format "%-6s slowest clock edge on a loaded leaf %.1f ps at %s (the specification's limit: 60 ps at TT)" \
    $corner {*}$worst]
  puts "report_eco_leaves PASS: [dict size $leaves] leaves with [dict size $sequential] added sinks reported at $corner"

} error]} {
  fail "stopped: $error"
}
