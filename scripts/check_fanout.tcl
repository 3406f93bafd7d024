# Lane register fanout

set limit 24

proc fail {message} {
  puts "check_fanout FAIL: $message"
  exit 1
}

if {[catch {

  # Find the inputs
  foreach name {ODB FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  if {![file readable $::env(ODB)]} {
    fail "ODB not found: $::env(ODB)"
  }

  # Read the cells and the routed layout
  puts "Reading Liberty and $::env(ODB)"
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  suppress_message STA 1212
  foreach flavour {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach library [glob $library_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2*.lib.gz] {
        read_liberty $library
      }
    }
    read_liberty $library_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
  }
  foreach macro {fakeram_256x64 fakeram7_256x32} {
    read_liberty $library_dir/$macro.lib
  }
  read_db $::env(ODB)

  # Find the lane registers by their instance
  set lane_pattern {(?:^|[./])u_lane[./]}
  set registers {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp $lane_pattern $name]} {
      lappend registers [list $name [sta::sta_to_db_inst $cell]]
    }
  }
  puts "[llength $registers] lane registers match $lane_pattern"
  if {[llength $registers] == 0} {
    fail "no lane register found"
  }

  # Count the loads on each register output
  # Clock, reset and scan enable nets are set aside, found by their type or by a clock or SE pin among the loads.
  set counts {}
  set set_aside 0
  foreach register $registers {
    lassign $register name inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set special [expr {[$net getSigType] in {CLOCK RESET SCAN}}]
      set loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set mterm [$load getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "SE"} {
          set special 1
        }
        incr loads
      }
      if {$special} {
        incr set_aside
        continue
      }
      set pin [[$iterm getMTerm] getName]
      lappend counts [list $loads $name $pin [string map {\\ ""} [$net getName]]]
    }
  }
  if {$set_aside > 0} {
    puts "$set_aside lane register outputs drive clock, reset or scan enable nets and are set aside"
  }

  # Print the worst ten
  set counts [lsort -integer -decreasing -index 0 $counts]
  puts [format "%6s  %s" loads "register output (net)"]
  foreach entry [lrange $counts 0 9] {
    lassign $entry loads name pin net
    puts [format "%6d  %s/%s (%s)" $loads $name $pin $net]
  }

  # Judge
  set over 0
  foreach entry $counts {
    if {[lindex $entry 0] > $limit} {
      incr over
    }
  }
  set worst [lindex $counts 0 0]
  set summary "[llength $counts] lane register outputs, worst $worst loads, limit $limit"
  if {$over > 0} {
    fail "$summary, $over over the limit"
  }
  puts "check_fanout PASS: $summary"

} message]} {
  fail "stopped: $message"
}
exit 0
