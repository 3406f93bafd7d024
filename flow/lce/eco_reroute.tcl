# lce ECO rerouting: route again only the nets that the last check named

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/lce/setup.tcl
source $flow_dir/lib/flow.tcl
source $flow_dir/lce/eco_lib.tcl

set eco_dir $build_dir/eco
foreach file {5_eco_routed.odb 5_eco.guide 5_eco_release.txt 5_eco_redo.txt} {
  if {![file exists $eco_dir/$file]} {
    error "$eco_dir/$file is missing"
  }
}
proc read_names {file} {
  set handle [open $file]
  set names [lsort -unique [split [string trim [read $handle]]]]
  close $handle
  return $names
}

# Start from the last attempt's wires, with every net's guides from the ECO's global routing
# A functional ECO reroutes some 1,700 nets, so routing them all again for each attempt takes
# a quarter of an hour, while the nets that a check names route in minutes.
set ::clock_tree_built 1
load_design $eco_dir/5_eco_routed.odb func
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $eco_dir/5_eco.guide
set block [ord::get_db_block]

# Drop the wires of the held nets that the check released and of the rerouted nets beside them
set reroute [lsort -unique [concat [read_names $eco_dir/5_eco_release.txt] \
  [read_names $eco_dir/5_eco_redo.txt]]]
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the design"
  }
  if {[llength [$net getGuides]] == 0} {
    error "net $name has no guides"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Rerouting [llength $reroute] nets that the check named"

# Add a held wire's rectangle patches to its special wiring
# eco_hold_net copies only paths and vias, so the router did not see the minimum-area patches on
# held via pads and routed within corner spacing of them. The Tcl decoder gives a patch's layer
# and reference point but not its offsets, which are read from the wire data (opcode 14 and
# three operands).
proc hold_patches {entry} {
  lassign $entry net wire
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [lmap operand {0 1 2 3} {$wire getData [expr {$index + $operand}]}]
    }
  }
  if {[llength $offsets] == 0} {
    return 0
  }
  set swire [lindex [$net getSWires] 0]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set count 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $::odb::dbWireDecoder_RECT} {
      continue
    }
    lassign [$decoder getPoint] x y
    lassign [lindex $offsets $count] x1 y1 x2 y2
    odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
      [expr {$x + $x2}] [expr {$y + $y2}] STRIPE
    incr count
  }
  odb::delete_dbWireDecoder $decoder
  if {$count != [llength $offsets]} {
    error "held net [$net getName] has [llength $offsets] patches in its data and $count decoded"
  }
  return $count
}

# Hold every other net, with its patches
set held {}
set open {}
set patches 0
set hold_start [clock seconds]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set entry [eco_hold_net $net]
    incr patches [hold_patches $entry]
    lappend held $entry
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open $net
  }
}
puts "Holding [llength $held] nets with $patches patches and routing [llength $open];\
  [expr {[clock seconds] - $hold_start}] s to hold them"

set route_start [clock seconds]
set drc_file $report_dir/eco_drc.rpt
file delete -force $drc_file
detailed_route -no_pin_access -droute_end_iter 24 -output_drc $drc_file -verbose 1
set violations [detailed_route_num_drvs]
set route_time [expr {[clock seconds] - $route_start}]
foreach entry $held {
  eco_restore_net $entry
}
eco_check_routed $open

# Name the nets in any violation that the router could not mend, held or not, for the next
# attempt
if {$violations > 0} {
  set handle [open $drc_file]
  set report [read $handle]
  close $handle
  set routed_names [dict create]
  foreach net $open {
    dict set routed_names [$net getName] 1
  }
  set release {}
  set redo {}
  foreach {all sources} [regexp -all -inline {srcs: ([^\n]*)} $report] {
    set held_named {}
    set routed_named {}
    foreach source [split $sources " "] {
      if {![regexp {^net:(.*)$} $source -> name] || $name in {VDD VSS}} {
        continue
      }
      if {[dict exists $routed_names $name]} {
        lappend routed_named $name
      } else {
        lappend held_named $name
      }
    }
    lappend release {*}$held_named
    lappend redo {*}$routed_named
  }
  write_db $eco_dir/5_eco_routed.odb

  # Keep this attempt's other nets for the check after the next attempt
  set handle [open $eco_dir/5_eco_unchecked.txt a]
  foreach net $open {
    puts $handle [$net getName]
  }
  close $handle
  foreach {file names} [list 5_eco_release.txt $release 5_eco_redo.txt $redo] {
    set handle [open $eco_dir/$file w]
    puts $handle [join [lsort -unique $names] "\n"]
    close $handle
  }
  error "the ECO routing left $violations violations; [llength [lsort -unique $release]] held\
    and [llength [lsort -unique $redo]] routed nets in them are rerouted in the next attempt"
}

# Save for the check, which covers this attempt's nets
global_connect
check_placement
write_db $eco_dir/5_eco_routed.odb
set checked {}
foreach net $open {
  lappend checked [$net getName]
}
if {[file exists $eco_dir/5_eco_unchecked.txt]} {
  lappend checked {*}[read_names $eco_dir/5_eco_unchecked.txt]
}
set handle [open $eco_dir/5_eco_routed.txt w]
puts $handle [join [lsort -unique $checked] "\n"]
close $handle
file delete $eco_dir/5_eco_release.txt $eco_dir/5_eco_redo.txt $eco_dir/5_eco_unchecked.txt
set handle [open $eco_dir/5_eco_route_figures.txt w]
puts $handle [dict create held_nets [llength $held] released_nets [llength $reroute] \
  eco_route_s $route_time drc $violations]
close $handle
