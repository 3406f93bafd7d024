# SLVT share

set limit_percent 28.0

proc fail {message} {
  puts "check_slvt FAIL: $message"
  exit 1
}

if {[catch {

  # Read the layout
  if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
    fail "ODB is not set"
  }
  if {![file readable $::env(ODB)]} {
    fail "ODB not found: $::env(ODB)"
  }
  puts "Reading $::env(ODB)"
  read_db $::env(ODB)

  # Count placed standard cells by threshold flavour
  # Fill and decap (LEF class CORE SPACER), taps (CORE WELLTAP) and the macros are left out.
  set counts [dict create LVT 0 RVT 0 SLVT 0]
  set left_out [dict create fill_and_decap 0 tap 0 macro 0]
  set unplaced {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      dict incr left_out macro
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      dict incr left_out fill_and_decap
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict incr left_out tap
      continue
    }
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> suffix]} {
      fail "no threshold flavour in master $master_name of [$inst getName]"
    }
    dict incr counts [dict get {SL SLVT L LVT R RVT} $suffix]
  }
  if {[llength $unplaced] > 0} {
    fail "[llength $unplaced] standard cells are not placed, for example [lindex $unplaced 0]"
  }

  # Print the table
  set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
  if {$total == 0} {
    fail "no placed standard cell"
  }
  puts [format "%-8s %8s %8s" flavour cells share]
  foreach flavour {LVT RVT SLVT} {
    set count [dict get $counts $flavour]
    puts [format "%-8s %8d %7.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  puts [format "%-8s %8d" total $total]
  puts "Left out: [dict get $left_out fill_and_decap] fill and decap, [dict get $left_out tap] taps,\
    [dict get $left_out macro] macros"

  # Judge
  set share [expr {100.0 * [dict get $counts SLVT] / $total}]
  set summary [format "SLVT %.2f%% of %d placed cells, limit %.0f%%" $share $total $limit_percent]
  if {$share > $limit_percent} {
    fail $summary
  }
  puts "check_slvt PASS: $summary"

} message]} {
  fail "stopped: $message"
}
exit 0
