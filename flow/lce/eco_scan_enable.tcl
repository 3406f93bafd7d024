# lce scan-enable tree repair on the extracted routed database

# Sign-off limits the slew of scan_en at every scan flop and clock gate in both modes, while the
# functional mode holds the net low and the route stage's repair_design leaves it alone. Free the
# net, size up each buffer of the tree whose slowest load comes within 15% of the library's 320 ps
# limit, and give loads above 80% of it a buffer of their own where sizing is not enough.
set scan_enable_fraction 0.85
set scan_enable_limit_ps 320.0
set scan_enable_sizes {2 3 4 5 6f 8 10 12 16f 24}
unset_case_analysis [get_ports $scan_enable_port]

# Collect the buffers of the tree
set scan_enable_tree {}
set queue [list [get_nets $scan_enable_port]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    if {[regexp {^BUFx} [get_property $cell ref_name]]} {
      set out [get_pins -of_objects $cell -filter "direction==output"]
      set next_net [get_nets -quiet -of_objects $out]
      if {[llength $next_net] > 0} {
        lappend scan_enable_tree $cell
        lappend queue $next_net
      }
    }
  }
}

# Size up the buffers with slow loads
set sized 0
foreach cell $scan_enable_tree {
  set out [get_pins -of_objects $cell -filter "direction==output"]
  for {set step 0} {$step < 3} {incr step} {
    set worst 0.0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst <= $scan_enable_fraction * $scan_enable_limit_ps} {
      break
    }
    set master [get_property $cell ref_name]
    if {![regexp {^BUFx([0-9]+f?)_(.*)$} $master -> size flavour]} {
      break
    }
    set index [lsearch -exact $scan_enable_sizes $size]
    set next ""
    foreach candidate [lrange $scan_enable_sizes [expr {$index + 1}] end] {
      set name BUFx${candidate}_$flavour
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred && [llength [get_lib_cells -quiet */$name]] > 0} {
        set next $name
        break
      }
    }
    if {$next eq ""} {
      break
    }
    puts [format "Scan enable buffer %s: slowest load %.1f ps, %s to %s" [get_full_name $cell] $worst $master $next]
    replace_cell $cell $next
    incr sized
  }
}
puts "Sized up $sized steps on the scan-enable tree of [llength $scan_enable_tree] buffers"

# Give the slow loads of a long wire a buffer at their centre
set split 0
foreach cell $scan_enable_tree {
  set out [get_pins -of_objects $cell -filter "direction==output"]
  set net [get_nets -of_objects $out]
  set slow {}
  set worst 0.0
  set sum_x 0
  set sum_y 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slew [get_property $load slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 0.8 * $scan_enable_limit_ps} {
      lappend slow $load
      lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$worst <= $scan_enable_fraction * $scan_enable_limit_ps || [llength $slow] == 0} {
    continue
  }
  set count [llength $slow]
  set x [expr {$sum_x / $count / 1000.0}]
  set y [expr {$sum_y / $count / 1000.0}]
  incr split
  puts [format "Scan enable net %s: slowest load %.1f ps, %d loads to a new buffer at %.1f %.1f um" \
    [get_full_name $net] $worst $count $x $y]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $slow -location [list $x $y] \
    -buffer_name eco_scan_en_buf_$split -net_name eco_scan_en_net_$split
}
set_case_analysis 0 [get_ports $scan_enable_port]
puts "Gave $split groups of slow scan-enable loads a buffer of their own"
