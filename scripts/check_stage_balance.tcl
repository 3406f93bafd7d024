# Lane stage balance

proc fail {message} {
  puts "check_stage_balance FAIL: $message"
  exit 1
}

if {[catch {

  # Find the inputs
  foreach name {ODB SPEF SDC FLOW_HOME LIMIT_PS CHECKS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  foreach name {ODB SPEF SDC} {
    if {![file readable $::env($name)]} {
      fail "$name not found: $::env($name)"
    }
  }

  # Take the release's limit
  # Each release gives its own limit, so a missing or malformed one fails instead of falling back.
  set limit_text $::env(LIMIT_PS)
  if {![regexp {^[0-9]*\.?[0-9]+$} $limit_text] || [scan $limit_text %f limit_ps] != 1
      || $limit_ps <= 0} {
    fail "LIMIT_PS is not a positive number of ps: '$limit_text'"
  }
  set limit_ps [format %g $limit_ps]
  puts "Stage slack spread limit $limit_ps ps"

  # Read the slow corner
  puts "Reading SS Liberty"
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

  # Read the layout and its parasitics
  puts "Reading $::env(ODB)"
  read_db $::env(ODB)
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      dict set masters [$master getName] 1
    }
  }
  foreach master [dict keys $masters] {
    if {[get_lib_cells -quiet */$master] eq ""} {
      fail "no SS Liberty for $master"
    }
  }
  puts "Reading $::env(SPEF)"
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
  file mkdir $::env(CHECKS_DIR)
  set annotation_file $::env(CHECKS_DIR)/stage_balance_annotation.txt
  report_parasitic_annotation -report_unannotated > $annotation_file
  set handle [open $annotation_file]
  set annotation [read $handle]
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail "cannot read the parasitic annotation report"
  }

  # Count only drivers that have loads
  # The tree builder's dummy loads and an unread input drive no wire, so they have none.
  set unannotated 0
  set unloaded 0
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      fail "cannot find the unannotated driver $name"
    }
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        incr loads
      }
      foreach load [get_ports -quiet [get_full_name $net] -filter "direction == output"] {
        incr loads
      }
    }
    if {$loads > 0} {
      incr unannotated
    } else {
      incr unloaded
    }
  }
  if {$unannotated + $unloaded != $listed} {
    fail "read $unannotated plus $unloaded of $listed unannotated drivers"
  }
  puts "$unloaded unannotated drivers have no load and are left out"
  if {$unannotated > 0} {
    fail "$unannotated drivers with loads have no parasitics in $::env(SPEF)"
  }

  # Read the functional constraints as sign-off does
  puts "Reading $::env(SDC) in func mode"
  set ::SIGNOFF_MODE func
  set ::SIGNOFF_CORNER SS
  set ::SIGNOFF_ROLE slow
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  # Group lane register endpoints by stage
  # A lane register carries "stageN_" in its name, N being its stage, and the lane's out_
  # registers, where it has them, are its last stage L12.
  set lane_pattern {(?:^|[./])u_lane[./]}
  set last_stage 12
  set scale [expr {[sta::unit_scale time] / 1e-12}]
  set worst [dict create]
  set untimed 0
  set lanes {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp $lane_pattern $name]} {
      continue
    }
    if {[regexp {^(.*?)(?:^|[./])u_lane[./]out_} $name -> lane]} {
      set stage $last_stage
    } elseif {![regexp {^(.*?)(?:^|[./])u_lane[./].*?stage([0-9]+)_} $name -> lane stage]} {
      continue
    }
    set lane [expr {$lane eq "" ? "lane" : $lane}]
    if {[lsearch -exact $lanes $lane] < 0} {
      lappend lanes $lane
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] ne "D"} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        incr untimed
        continue
      }
      set slack [expr {$slack * $scale}]
      dict lappend worst $stage [list $slack $lane $name]
    }
  }
  if {[dict size $worst] == 0} {
    fail "no lane stage register matches $lane_pattern with stageN_ in its name"
  }
  set lanes [lsort $lanes]

  # Check that the stages are numbered without a gap
  set stages [lsort -integer [dict keys $worst]]
  set last [lindex $stages end]
  for {set stage 0} {$stage <= $last} {incr stage} {
    if {![dict exists $worst $stage]} {
      fail "stage $stage has no timed register, stages found: $stages"
    }
  }

  # Print the table
  # Stage 0 is the lane head, whose path is the transport from the parameter and pixel registers,
  # so only stages 1 and up are lane logic stages and judged.
  set header [format "%-7s %-7s %9s" stage judged endpoints]
  foreach lane $lanes {
    append header [format " %16s" "$lane (ps)"]
  }
  append header "  worst endpoint"
  puts $header
  set judged {}
  foreach stage $stages {
    set entries [lsort -real -index 0 [dict get $worst $stage]]
    set line [format "%-7s %-7s %9d" L$stage [expr {$stage > 0 ? "yes" : "no"}] [llength $entries]]
    foreach lane $lanes {
      set lane_worst "-"
      foreach entry $entries {
        if {[lindex $entry 1] eq $lane} {
          set lane_worst [format %.1f [lindex $entry 0]]
          break
        }
      }
      append line [format " %16s" $lane_worst]
    }
    append line "  [lindex $entries 0 2]"
    puts $line
    if {$stage > 0} {
      lappend judged [list [lindex $entries 0 0] $stage]
    }
  }
  if {$untimed > 0} {
    puts "$untimed lane register endpoints have no setup check and are left out"
  }
  if {[llength $judged] < 2} {
    fail "fewer than two lane logic stages found"
  }

  # Compare the best and the worst stage
  set judged [lsort -real -index 0 $judged]
  lassign [lindex $judged 0] low low_stage
  lassign [lindex $judged end] high high_stage
  set spread [expr {$high - $low}]
  set summary [format "stage slack spread %.1f ps (L%d %.1f ps to L%d %.1f ps), limit %s ps" \
    $spread $low_stage $low $high_stage $high $limit_ps]
  if {$spread > $limit_ps} {
    fail $summary
  }
  puts "check_stage_balance PASS: $summary"

} message]} {
  fail "stopped: $message"
}
exit 0
