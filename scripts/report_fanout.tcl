# Lane register fanout report

# Loads on the output of every lane register, scan input pins included
proc report_fanout {file {limit 24}} {
  global lane_pattern
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $lane_pattern $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} {
          incr loads
        }
      }
      lappend rows [list $loads $name]
    }
  }
  if {[llength $rows] == 0} {
    error "no lane registers match $lane_pattern"
  }

  # Write the worst registers and every one over the limit
  set rows [lsort -integer -decreasing -index 0 $rows]
  set over 0
  set handle [open $file w]
  puts $handle [format "%6s  %s" loads register]
  foreach row $rows {
    lassign $row loads name
    if {$loads > $limit} {
      incr over
    }
    if {$loads > $limit || [incr shown] <= 20} {
      puts $handle [format "%6d  %s" $loads $name]
    }
  }
  set worst [lindex $rows 0 0]
  puts $handle "Lane registers: [llength $rows], most loads $worst, over $limit: $over"
  close $handle
  puts "Lane register fanout in $file, most loads $worst, over $limit: $over"
  return [dict create fanout_max $worst fanout_over $over]
}

# Run alone on a database
if {[info exists ::env(FANOUT_DB)]} {
  set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
  source $flow_dir/lce/setup.tcl
  source $flow_dir/lib/flow.tcl
  load_design $::env(FANOUT_DB)
  set figures [report_fanout $report_dir/fanout.txt]
  if {[dict get $figures fanout_over] > 0} {
    exit 1
  }
}
