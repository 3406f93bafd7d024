# lce ECO check: the rerouted nets against every wire, in a session of its own

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/lce/setup.tcl
source $flow_dir/lib/flow.tcl

set eco_dir $build_dir/eco
if {![file exists $eco_dir/5_eco_pa.odb]} {
  if {![file exists $eco_dir/5_eco.odb]} {
    error "neither $eco_dir/5_eco_pa.odb nor $eco_dir/5_eco.odb exists"
  }
  puts "The ECO changed no cell, so there is nothing to check"
  exit
}
foreach file {5_eco_routed.odb 5_eco_routed.txt 5_eco_plan.txt 5_eco_route_figures.txt} {
  if {![file exists $eco_dir/$file]} {
    error "$eco_dir/$file is missing"
  }
}
proc read_text {file} {
  set handle [open $file]
  set text [string trim [read $handle]]
  close $handle
  return $text
}

# The router held the other nets as special wiring, against which it checks fewer rules
# (a corner spacing on M2 passed it in one trial), so check each rerouted net afresh with
# every net regular, over its wires' extent and 1 um around
# Only a violation that names a rerouted net counts: the held wires are those of the routed
# database, and the check reads some of their shapes cut at the edge of its window.
set ::clock_tree_built 1
load_design $eco_dir/5_eco_routed.odb func
set block [ord::get_db_block]
set rerouted [split [read_text $eco_dir/5_eco_routed.txt]]
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set markers {}
set index 0
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "rerouted net $name has no wire"
  }
  set x0 {}
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {$x0 eq {}} {
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$shape xMin])}]
      set y0 [expr {min($y0, [$shape yMin])}]
      set x1 [expr {max($x1, [$shape xMax])}]
      set y1 [expr {max($y1, [$shape yMax])}]
    }
  }
  if {$x0 eq {}} {
    error "rerouted net $name has an empty wire"
  }
  set report $report_dir/eco_check_$index.rpt
  file delete -force $report
  drt::check_drc -box [list [expr {$x0 - 1000}] [expr {$y0 - 1000}] [expr {$x1 + 1000}] \
    [expr {$y1 + 1000}]] -output_file $report
  if {![file exists $report]} {
    error "check_drc wrote no report for net $name"
  }
  foreach {all type sources box} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} [read_text $report]] {
    foreach source [split $sources " "] {
      if {[regexp {^net:(.*)$} $source -> name] && $name in $rerouted} {
        lappend markers [list $type $sources $box]
        break
      }
    }
  }
  incr index
}
set markers [lsort -unique $markers]
puts "Checked $index rerouted nets: [llength $markers] violations"

# Keep only the markers that check_drc reports again in a window of their own
# On run r30 the window of clknet_leaf_174_clk_regs reported a same-net spacing on M3 at a sink
# of that net in three attempts, which check_drc over the marker's box and 1 um around did not
# report. The grade's confirmation (grade/eco_confirm.tcl) has the reason and its demonstration.
if {[info exists ::env(ECO_CONFIRM)] && $::env(ECO_CONFIRM) ne ""} {
  source $::env(ECO_CONFIRM)
}

# On a violation, name the held nets in it, so that the next attempt reroutes them too
if {[llength $markers] > 0} {
  set release {}
  foreach marker $markers {
    lassign $marker type sources box
    puts "  $type: $sources at $box"
    foreach source [split $sources " "] {
      if {[regexp {^net:(.*)$} $source -> name] && $name ni $rerouted
          && $name ni {VDD VSS}} {
        lappend release $name
      }
    }
  }
  set release [lsort -unique $release]
  set handle [open $eco_dir/5_eco_release.txt a]
  foreach name $release {
    puts $handle $name
  }
  close $handle
  error "the rerouted nets have [llength $markers] violations; released [llength $release]\
    held nets for the next attempt"
}

# Take the checked database on
file copy -force $eco_dir/5_eco_routed.odb $eco_dir/5_eco.odb
file mtime $eco_dir/5_eco.odb [clock seconds]
set plan [read_text $eco_dir/5_eco_plan.txt]
set route [read_text $eco_dir/5_eco_route_figures.txt]
record_run eco [dict merge [design_figures] $plan $route [dict create eco_check $index]]
