# Read the hand-off constraints on the hand-off netlist

proc fail {message} {
  puts "check_views_sdc FAIL: $message"
  exit 1
}

if {[catch {

  # Find the inputs
  foreach name {FLOW_HOME HANDOFF_DIR MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  set handoff_dir $::env(HANDOFF_DIR)
  set sdc_file $handoff_dir/lce_$::env(MODE).sdc
  foreach file [list $handoff_dir/lce.v $sdc_file] {
    if {![file readable $file]} {
      fail "$file not found"
    }
  }
  source flow/lce/setup.tcl
  set corner [expr {[string match *_ff $::env(MODE)] ? "fast" : "slow"}]

  # Read the netlist of the hand-off alone
  suppress_message STA 1212
  foreach library [dict get $corner_libraries $corner] {
    read_liberty $library
  }
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_verilog $handoff_dir/lce.v
  link_design lce

  # Read the constraints and count what they miss
  tee -variable log [list read_sdc $sdc_file]
  set misses [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\].*} $log]
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  if {$misses > 0} {
    fail "$sdc_file gives $misses warnings or errors on lce.v"
  }
  if {![llength $clocks]} {
    fail "$sdc_file creates no clock"
  }
  puts "check_views_sdc PASS: $sdc_file reads on lce.v with clocks $clocks and no warning"

} message]} {
  fail "stopped: $message"
}
exit 0
