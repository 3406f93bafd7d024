# lce placed design checks

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/lce/setup.tcl
source $flow_dir/lib/flow.tcl

set database $build_dir/place/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}

# Check one mode a session, since with several an endpoint counts as timed if any mode times it
set mode $::env(CHECK_MODE)
set flow_scan_enable 0
load_design $database $mode
set failures {}
if {$sdc_misses > 0} {
  lappend failures "$mode: $sdc_misses SDC names match nothing"
}

# Hold the mode to endpoints that are timed
set report $report_dir/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
set handle [open $report]
set setup_log [read $handle]
close $handle
puts -nonewline $setup_log
set problems [regexp -all -line {^Warning: .*} $setup_log]

# Count an endpoint that only a set_max_delay bounds as timed
# check_setup lists the first stage of the rst_n synchronizer although its max-delay path is timed.
set bounded 0
if {$mode eq "func" &&
    [regexp {Warning: There (is|are) \d+ unconstrained endpoints?\.\n((  \S+\n)+)} $setup_log -> verb list]} {
  set listed [regexp -all -inline {\S+} $list]
  foreach name $listed {
    set endpoint [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    set paths [find_timing_paths -to $endpoint -path_delay max]
    if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] ne "INF"} {
      puts "$name is bounded by a path delay exception"
      incr bounded
    }
  }
  if {$bounded == [llength $listed]} {
    incr problems -1
  }
}
puts "$mode: check_setup found $problems problems"

# Shift mode holds scan_en high, which turns off every D check and, in OpenSTA, the clocks
# behind the clock gates, so only the functional mode is held to check_setup
if {$problems > 0 && $mode eq "func"} {
  lappend failures "$mode: check_setup found $problems problems"
}

# Hold macros inside the core, apart, fixed and facing R0 or MY
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [find_instances fakeram*]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[lsearch -exact {R0 MY} [$macro getOrient]] < 0} {
    lappend failures "macro $name has orientation [$macro getOrient]"
  }
  if {![$macro isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare $name [$other getName]] < 0 &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
puts "Checked [llength $macros] macros"

# Hold every supply pin to its net, and each net to a connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

# Report
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS placed design checks"
