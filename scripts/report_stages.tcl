# Lane stage slack report

# Worst setup slack of the registers of each lane stage
proc report_stages {file} {
  global stage_pattern stage_output_pattern last_stage
  set worst [dict create]
  set count [dict create]
  set where [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $stage_output_pattern $name]} {
      set stage $last_stage
    } elseif {![regexp $stage_pattern $name -> stage]} {
      continue
    }
    set pin [sta::find_pin $name/D]
    if {$pin eq "NULL"} {
      continue
    }
    set slack [get_property $pin slack_max]
    dict incr count $stage
    if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
      dict set worst $stage $slack
      dict set where $stage $name
    }
  }
  if {[dict size $worst] == 0} {
    error "no lane stage registers match $stage_pattern"
  }

  # Write the table
  set handle [open $file w]
  puts $handle [format "%-6s %9s %12s  %s" stage registers "slack (ps)" "worst register"]
  foreach stage [lsort -integer [dict keys $worst]] {
    puts $handle [format "%-6s %9d %12.1f  %s" $stage [dict get $count $stage] \
      [dict get $worst $stage] [dict get $where $stage]]
  }
  set slacks {}
  dict for {stage slack} $worst {
    if {$stage >= 1} {
      lappend slacks $slack
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
  puts $handle [format "Spread of the worst slacks of stages 1 to %d: %.1f ps" $last_stage $spread]
  close $handle
  puts "Lane stages reported in $file, spread [format %.1f $spread] ps"
  return [dict create stage_spread_ps [format %.0f $spread] \
    stage_worst_ps [format %.0f [tcl::mathfunc::min {*}$slacks]]]
}

# Run alone on a database, with extracted parasitics when a SPEF is given
if {[info exists ::env(STAGE_DB)]} {
  set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
  source $flow_dir/lce/setup.tcl
  source $flow_dir/lib/flow.tcl
  load_design $::env(STAGE_DB)
  load_constraints func
  if {[info exists ::env(STAGE_SPEF)]} {
    read_spef $::env(STAGE_SPEF)
  } else {
    estimate_parasitics -placement
  }
  report_stages $report_dir/stages.txt
}
