# lce timing ECO on the routed database

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/lce/setup.tcl
source $flow_dir/lib/flow.tcl
source $flow_dir/../scripts/report_stages.tcl

set ::clock_tree_built 1
load_design $build_dir/route/5_route.odb func
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time on the extracted parasitics, sign-off's when given
set spef $build_dir/eco/5_route.spef
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  set spef $::env(ECO_SPEF)
}
foreach scene [get_scenes] {
  read_spef -corner $scene $spef
}
set before [timing_figures]
puts "Before the ECO: $before"

# Keep the placed cells where they are, so that only new and resized cells move
remove_fillers
set block [ord::get_db_block]
set locked {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair on the extracted parasitics and reroute the touched nets
# Fresh estimates would read slacks that the extraction does not show, and buffer thousands
# of paths that already pass.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Drop the wires of nets whose pins are new or resized, and of the cells beside them, so the
# router redoes them
# A new cell can take the only access point of a neighbour's pin, and the router then stops
# with DRT-1231 on a net that was not touched.
set touched [dict create]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - 1000}] [$box yMin] [expr {[$box xMax] + 1000}] [$box yMax]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set near 1
      break
    }
  }
  if {!$near || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    incr changed
  }
}
puts "The ECO added, resized or removed $changed cells"
file mkdir $build_dir/eco
if {$changed == 0} {
  file copy -force $build_dir/route/5_route.odb $build_dir/eco/5_eco.odb

  # Date the copy now, since the copy keeps only whole seconds of the source's time and make
  # would then take it for older than the routed database
  file mtime $build_dir/eco/5_eco.odb [clock seconds]
  record_run eco [dict merge [design_figures] $before [dict create eco_cells 0 eco_nets 0]]
  exit
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Rerouting [dict size $touched] nets"
global_route -end_incremental

# Route in detail; where the router finds a pin without access on an untouched net, drop
# that net's wires as well and route again
for {set attempt 1} {1} {incr attempt} {
  set route_file $report_dir/eco_route_$attempt.log
  utl::teeFileBegin $route_file
  set failed [catch {detailed_route -droute_end_iter 64 -output_drc $report_dir/eco_drc.rpt} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set handle [open $route_file]
  set route_log [read $handle]
  close $handle
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$attempt == 3 || [llength $pins] == 0} {
    error $message
  }
  foreach {line pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Rerouting [$net getName] for $pin"
  }
}
set violations [detailed_route_num_drvs]

# Connect the supplies of added cells and save
global_connect
check_placement
write_db $build_dir/eco/5_eco.odb
record_run eco [dict merge [design_figures] $before \
  [dict create eco_cells $changed eco_nets [dict size $touched] drc $violations]]
