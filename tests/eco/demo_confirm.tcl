# Prepare a bad input for the grade's ECO check: a short on a rerouted net
# Reads a routed database (GRADE_DEMO_ODB), adds a net whose wire lies on the first wire segment of
# the first routed signal net found, and writes the spoiled database with the file set that
# eco_check.tcl reads into $GRADE_DEMO_DIR/eco, naming both nets as rerouted. The grade's copy of
# eco_check.tcl must then fail on it with the short confirmed (make demo-grade-eco-check).

foreach name {GRADE_DEMO_ODB GRADE_DEMO_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "demo_confirm FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(GRADE_DEMO_ODB)]} {
  puts "demo_confirm FAIL: no routed database at $::env(GRADE_DEMO_ODB)"
  exit 1
}
read_db $::env(GRADE_DEMO_ODB)
set block [ord::get_db_block]

# The first routed signal net with a straight segment on a routing layer
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set victim ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {$victim eq "" && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] < 2} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set victim $net
      break
    }
  }
  if {$victim ne ""} {
    break
  }
}
if {$victim eq ""} {
  puts "demo_confirm FAIL: no routed signal net with a wire segment on a routing layer"
  exit 1
}

# A new net with a wire on the segment's centre line
lassign $box x0 y0 x1 y1
set demo [odb::dbNet_create $block grade_demo_short]
set wire [odb::dbWire_create $demo]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
if {$x1 - $x0 >= $y1 - $y0} {
  set y [expr {($y0 + $y1) / 2}]
  $encoder addPoint $x0 $y
  $encoder addPoint $x1 $y
} else {
  set x [expr {($x0 + $x1) / 2}]
  $encoder addPoint $x $y0
  $encoder addPoint $x $y1
}
$encoder end
puts "demo_confirm: grade_demo_short on [$layer getName] over [$victim getName] at $box"

set eco_dir $::env(GRADE_DEMO_DIR)/eco
file mkdir $eco_dir $::env(GRADE_DEMO_DIR)/reports
write_db $eco_dir/5_eco_routed.odb
set handle [open $eco_dir/5_eco_routed.txt w]
puts $handle "[$victim getName] grade_demo_short"
close $handle
foreach file {5_eco_plan.txt 5_eco_route_figures.txt} {
  set handle [open $eco_dir/$file w]
  puts $handle "demo 1"
  close $handle
}
# The check asks only whether the placed ECO database exists, to know that the ECO changed cells
close [open $eco_dir/5_eco_pa.odb w]
