# Show that the ECO routing session's guards fail on bad inputs
# Each case takes nets of a routed database (ECO_DEMO_ODB), spoils them the way that the guard
# is meant to catch and expects the guard's error. The database on disk is not changed.

set flow_dir [file normalize [file join [file dirname [info script]] ../../flow]]
source $flow_dir/lce/eco_lib.tcl

if {![info exists ::env(ECO_DEMO_ODB)] || ![file exists $::env(ECO_DEMO_ODB)]} {
  puts "demo_eco_guards FAIL: no routed database (ECO_DEMO_ODB)"
  exit 1
}
read_db $::env(ECO_DEMO_ODB)
set block [ord::get_db_block]

# Routed signal nets of two or more pins, with wires of different sizes
set nets {}
set sizes {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
      || [llength [$net getITerms]] < 2} {
    continue
  }
  set size [list [[$net getWire] count] [[$net getWire] length]]
  if {$size in $sizes} {
    continue
  }
  lappend nets $net
  lappend sizes $size
  if {[llength $nets] == 4} {
    break
  }
}
if {[llength $nets] < 4} {
  puts "demo_eco_guards FAIL: the database has fewer than four routed signal nets"
  exit 1
}
lassign $nets first second third fourth

# Run one case and expect an error whose text matches the pattern
set caught 0
proc expect_error {name pattern script} {
  global caught
  if {[catch {uplevel 1 $script} message]} {
    if {[regexp $pattern $message]} {
      puts "$name: failed as expected ($message)"
      incr caught
      return
    }
    puts "$name: failed for another reason ($message)"
    return
  }
  puts "$name: passed a bad input"
}

# A held wire that comes back as another wire
set entry_first [eco_hold_net $first]
set entry_second [eco_hold_net $second]
expect_error "held wire swapped" {came back with other wires} {
  eco_restore_net [lreplace $entry_first 1 1 [lindex $entry_second 1]]
}

# A wire that the router wrote on a held net
set entry_third [eco_hold_net $third]
odb::dbWire_create $third
expect_error "wire written on a held net" {the router wrote a wire on held net} {
  eco_restore_net $entry_third
}

# A rerouted net left without a wire
odb::dbWire_destroy [$fourth getWire]
expect_error "rerouted net without a wire" {nets unrouted} {
  eco_check_routed [list $fourth]
}

if {$caught != 3} {
  puts "demo_eco_guards FAIL: $caught of 3 guards failed on their bad inputs"
  exit 1
}
puts "demo_eco_guards PASS: 3 of 3 guards failed on their bad inputs"
