# lce ECO routing: route the nets that the repair changed and hold every other wire

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/lce/setup.tcl
source $flow_dir/lib/flow.tcl
source $flow_dir/lce/eco_lib.tcl

set eco_dir $build_dir/eco
if {![file exists $eco_dir/5_eco_pa.odb]} {
  if {![file exists $eco_dir/5_eco.odb]} {
    error "neither $eco_dir/5_eco_pa.odb nor $eco_dir/5_eco.odb exists"
  }
  puts "The ECO changed no cell, so there is nothing to route"
  exit
}
set handle [open $eco_dir/5_eco_plan.txt]
set plan [read $handle]
close $handle

set ::clock_tree_built 1
load_design $eco_dir/5_eco_pa.odb func
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Reroute as well the nets that the check of an earlier attempt found against a rerouted wire
set released {}
if {[file exists $eco_dir/5_eco_release.txt]} {
  set handle [open $eco_dir/5_eco_release.txt]
  set released [lsort -unique [split [string trim [read $handle]]]]
  close $handle
}
foreach name $released {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of $eco_dir/5_eco_release.txt is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[llength $released] > 0} {
  puts "Rerouting [llength $released] more nets that the check released: $released"
}

# Hold every net that keeps its wires (eco_lib.tcl says how and why)
set held {}
set open {}
set hold_start [clock seconds]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    lappend held [eco_hold_net $net]
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open $net
  }
}
puts "Holding [llength $held] nets and routing [llength $open];\
  [expr {[clock seconds] - $hold_start}] s to hold them"

# Route with the access points that the repair session found
set route_start [clock seconds]
detailed_route -no_pin_access -droute_end_iter 64 -output_drc $report_dir/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set route_time [expr {[clock seconds] - $route_start}]

# Put the held wires back and check that each is as it was
foreach entry $held {
  eco_restore_net $entry
}
eco_check_routed $open
if {$violations > 0} {
  error "the ECO routing left $violations violations, listed in $report_dir/eco_drc.rpt"
}

# Connect the supplies of added cells and save for the check, which takes the database on
global_connect
check_placement
write_db $eco_dir/5_eco_routed.odb
set handle [open $eco_dir/5_eco_routed.txt w]
foreach net $open {
  puts $handle [$net getName]
}
close $handle
set handle [open $eco_dir/5_eco_route_figures.txt w]
puts $handle [dict create held_nets [llength $held] released_nets [llength $released] \
  eco_route_s $route_time drc $violations]
close $handle
