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

  # Find the clocks left ideal
  # lce.v carries the block's clock trees and every port delay rests on a propagated arrival.
  set ideal {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      lappend ideal [get_name $clock]
    }
  }
  if {[llength $ideal]} {
    fail "$sdc_file leaves [join $ideal {, }] ideal, so the clock trees of lce.v are not timed"
  }
  set read_verdict "$sdc_file reads on lce.v with clocks $clocks propagated and no warning"
  if {![string match shift* $::env(MODE)]} {
    puts "check_views_sdc PASS: $read_verdict"
    exit 0
  }
  puts "Read $sdc_file on lce.v with clocks $clocks and no warning"

  # Read the parasitics where the hand-off has them
  set spef_file $handoff_dir/lce.spef
  set wires "without parasitics"
  if {[file readable $spef_file]} {
    puts "Reading $spef_file"
    read_spef $spef_file
    set wires "with lce.spef"
  }

  # Find the pins that the scan chains use
  # A scan flop shifts through SI while SE is high, a clock gate passes the clock while its test
  # enable SE is high, and a lockup latch hands a chain from one clock tree to the other at D.
  set chain_pins {SDF* {SI SE} ICG* {SE} DLL* {D} DHL* {D}}
  set pins {}
  set names {}
  set kinds {}
  set counts [dict create]
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    foreach {pattern ports} $chain_pins {
      if {![string match $pattern $master]} {
        continue
      }
      foreach port $ports {
        set pin [$cell find_pin $port]
        if {$pin eq "NULL"} {
          fail "[get_full_name $cell] ($master) has no pin $port"
        }
        lappend pins $pin
        lappend names [get_full_name $pin]
        lappend kinds $port
        dict incr counts $port
      }
    }
  }
  foreach port [get_ports -quiet scan_out*] {
    lappend pins $port
    lappend names [get_full_name $port]
    lappend kinds scan_out
    dict incr counts scan_out
  }
  if {![dict exists $counts SI]} {
    fail "lce.v has no scan flop"
  }
  set summary [join [lmap {port count} $counts {list $port $count}] ", "]
  puts "Found [llength $pins] chain pins on lce.v: $summary"

  # Find a hold check at each of them
  set timed [dict create]
  foreach path_end [find_timing_paths -to $pins -path_delay min -group_path_count [llength $pins] \
    -endpoint_path_count 1] {
    if {![$path_end is_unconstrained]} {
      dict set timed [get_full_name [$path_end pin]] 1
    }
  }
  set untimed [dict create]
  foreach name $names kind $kinds {
    if {![dict exists $timed $name]} {
      dict lappend untimed $kind $name
    }
  }
  if {[dict size $untimed]} {
    set count 0
    set summary {}
    set examples {}
    foreach kind {SI D scan_out SE} {
      if {[dict exists $untimed $kind]} {
        set listed [lsort -dictionary [dict get $untimed $kind]]
        incr count [llength $listed]
        lappend summary "$kind [llength $listed]"
        lappend examples {*}[lrange $listed 0 [expr {4 - [llength $examples]}]]
      }
    }
    fail "$sdc_file leaves $count of [llength $pins] chain pins on lce.v untimed for hold $wires\
      ([join $summary {, }]), such as [join $examples {, }]"
  }
  puts "All [llength $pins] chain pins have a hold check $wires"

  # Measure the worst setup and hold slack of the view, and of the paths from scan_en alone
  # The tester switches scan_en before and after each capture, so it must meet its budget.
  set slacks {}
  foreach side {max min} check {setup hold} {
    foreach {scope from} [list $scan_enable_port [list -from [get_ports $scan_enable_port]] all {}] {
      set where [expr {$scope eq "all" ? "on lce.v" : "from $scope"}]
      set worst ""
      foreach path_end [find_timing_paths {*}$from -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained]} {
          continue
        }
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set endpoint [get_full_name [$path_end pin]]
        }
      }
      if {$worst eq ""} {
        fail "$sdc_file gives no $check path $where $wires"
      }
      if {$worst < 0} {
        fail [format "%s misses %s by %.1f ps at %s, worst %s %s" $sdc_file $check [expr {-$worst}] $endpoint \
          $where $wires]
      }
      lappend slacks [format "%s %s %.1f ps" [expr {$scope eq "all" ? "worst" : $scope}] $check $worst]
    }
  }
  puts "check_views_sdc PASS: $read_verdict, all [llength $pins] chain pins have a hold check $wires,\
    and no path misses: [join $slacks {, }]"

} message]} {
  fail "stopped: $message"
}
exit 0
