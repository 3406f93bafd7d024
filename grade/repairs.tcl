# lce, 1.125 GHz grade (release 2.0): repairs of the grade's own
# The Makefile's flow_copy rule writes this file into three of the grade's copied stage scripts
# (scripts/grade_insert.py), behind a line that sets grade_stage, so that release 1.x's stages
# stay as they are:
#   cts_shift  clock_repair.tcl in shift mode, before its hold repair, on placement estimates
#   cts_func   clock_repair.tcl in functional mode, where it does nothing
#   route      route.tcl after its hold repair on the global routes, before they are legalized
#   eco        eco.tcl before its setup and hold repair, on the ECO's own extraction
# Run rel2 signed the grade off with three faults that these repairs answer: a register far from
# its clock leaf (clock slew, and hold in shift mode from rst_n), the scan-enable slew at the lane
# clock gates, and hold on the st_in_* input ports. Each is repaired where the full router still
# routes the change; the ECO stage repeats them with its own limits for what routing moved.

# What each stage repairs, with its limits
#   clock_slew_ps  registers whose clock pin is slower at SS move to the nearest leaf; at
#                  placement the tree gives a register near its leaf at most 38 ps (rel2), and
#                  the far register of rel2 read 80.6 ps there and 116 ps (TT) after routing
#   scan_enable    the scan-enable tree is sized and split against the 320 ps limit
#   port_hold_ps   hold margin for paths from the input ports: sign-off read the st_in_* port
#                  registers 9.9 ps short of the ECO session's figure on rel2 (9.4 ps on
#                  dev1125d), so the ECO repairs to 20 ps (10 ps goal and that offset). The route
#                  stage, which times global routes, repaired to 25 ps on rel3, and the ECO then
#                  read 14.3 ps at worst, so detailed routing takes up to 11 ps: the route stage
#                  repairs to 36 ps, so that the ECO has no port path to repair. The shift mode
#                  is repaired only at the clock stage, on placement estimates: rst_n read -2.5 ps
#                  at sign-off on dev1125d where that stage repaired to 15 ps, so it repairs the
#                  port paths to 35 ps.
#   sram_hold_ps   hold margin at the SRAM inputs: sign-off read the write data of a write-back
#                  SRAM at 8.0 ps on dev1125d where the ECO had repaired it to 12 ps (4 ps), and
#                  the ECO read 8.2 ps there before its repair where the route stage had repaired
#                  to 15 ps (about 7 ps to detailed routing). The route stage repairs these pins
#                  to 28 ps and the ECO to 16 ps.
# Every other endpoint keeps the stage's own margins (15 ps at the route stage, 12 ps at the ECO).
# A route-stage margin of 19 ps for all endpoints, which the ECO's 5.6 ps loss at a register on
# rel3 would call for, took 4,610 hold buffers in a trial on rel3's global-route database with
# placement estimates, so the ECO keeps the few registers that routing takes below 12 ps.
# The route stage's margins are set so that the ECO finds nothing to repair at the ports and the
# SRAMs: on rel3 the ECO's repairs in the write-back SRAM area rerouted a net whose pin access the
# ECO router and the ECO check judge differently (an end-of-line keep-out on M3), and the check
# failed all three attempts.
# The hold repairs of the grade keep every setup path that they lengthen at 40 ps of slack or
# more: the port hold buffers of rel3 took the worst setup path, st_in_tvalid into the aligner,
# from +79.8 to +48.0 ps at sign-off.
set grade_setup_guard_ps 40
set grade_plan [dict get {
  cts_shift {clock_slew_ps 60 port_hold_ps 35}
  cts_func {}
  route {scan_enable 1 port_hold_ps 36 sram_hold_ps 28}
  eco {clock_slew_ps 75 scan_enable 1 port_hold_ps 20 sram_hold_ps 16}
} $grade_stage]
puts "Repairs of the grade in stage $grade_stage: $grade_plan"
set block [ord::get_db_block]

# Register clock pins with a slow edge
# A register that the tree left far from its leaf gets a slow clock edge, and its capture edge
# comes late, which costs hold on its inputs. Such a register moves to the nearest leaf of the
# same ungated tree. The limit is at the slow corner, which the session times with the fast one,
# and lies above the slew that the tree gives a register near its leaf.
if {[dict exists $grade_plan clock_slew_ps]} {
  set grade_clock_slew_limit_ps [dict get $grade_plan clock_slew_ps]
  set grade_leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(leaf_[0-9]+_clk|[0-9]+_[0-9]+__f_clk_regs|leaf_[0-9]+_clk_regs)$} [$inst getName]]} {
      lappend grade_leaves $inst
    }
  }
  set grade_moved 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $grade_clock_slew_limit_ps} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set old_net [$iterm getNet]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $grade_leaves {
      set out [$leaf findITerm Y]
      if {[$out getNet] eq "NULL" || [[$out getNet] getName] eq [$old_net getName]} {
        continue
      }
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of the ungated tree for [get_full_name $pin]"
    }
    set old_sta_net [get_nets -of_objects $pin]
    set new_sta_net [get_nets -of_objects [get_pins [$best getName]/Y]]
    puts [format "Clock pin %s at %.1f ps: from %s to %s, %.1f um away" [get_full_name $pin] $slew \
      [get_full_name $old_sta_net] [get_full_name $new_sta_net] [expr {$best_distance / 1000.0}]]
    disconnect_pin $old_sta_net $pin
    connect_pin $new_sta_net $pin
    incr grade_moved
  }
  puts "Moved $grade_moved register clock pins to a nearer leaf"
  if {$grade_moved > 0 && [string match cts_* $grade_stage]} {
    estimate_parasitics -placement
  }
}

# The scan-enable tree
# Sign-off limits the slew of scan_en at every scan flop and clock gate, in both modes. Free the
# net for this, since the functional mode holds it low, and size up each buffer of the tree whose
# slowest load comes within 15% of the library's limit.
if {[dict exists $grade_plan scan_enable]} {
  set grade_slew_fraction 0.85
  set grade_buffer_sizes {2 3 4 5 6f 8 10 12 16f 24}
  unset_case_analysis [get_ports $scan_enable_port]
  set grade_tree {}
  set grade_queue [list [get_nets $scan_enable_port]]
  while {[llength $grade_queue] > 0} {
    set net [lindex $grade_queue 0]
    set grade_queue [lrange $grade_queue 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^BUFx} [get_property $cell ref_name]]} {
        set out [get_pins -of_objects $cell -filter "direction==output"]
        set next_net [get_nets -quiet -of_objects $out]
        if {[llength $next_net] > 0} {
          lappend grade_tree $cell
          lappend grade_queue $next_net
        }
      }
    }
  }
  set grade_sized 0
  foreach cell $grade_tree {
    set out [get_pins -of_objects $cell -filter "direction==output"]
    for {set step 0} {$step < 3} {incr step} {
      set worst 0.0
      set limit 320.0
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      if {$worst <= $grade_slew_fraction * $limit} {
        break
      }
      set master [get_property $cell ref_name]
      if {![regexp {^BUFx([0-9]+f?)_(.*)$} $master -> size flavour]} {
        break
      }
      set index [lsearch -exact $grade_buffer_sizes $size]
      set next ""
      foreach candidate [lrange $grade_buffer_sizes [expr {$index + 1}] end] {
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
      incr grade_sized
    }
  }
  puts "Sized up $grade_sized steps on the scan-enable tree of [llength $grade_tree] buffers"

  # Where the wire, not the driver, makes the edge slow, give the slow loads a buffer of their own
  # at their centre. A load counts as slow above 80% of the limit.
  set grade_split 0
  foreach cell $grade_tree {
    set out [get_pins -of_objects $cell -filter "direction==output"]
    set net [get_nets -of_objects $out]
    set slow {}
    set worst 0.0
    set sum_x 0
    set sum_y 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set slew [get_property $load slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > 0.8 * 320.0} {
        lappend slow $load
        lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {$worst <= $grade_slew_fraction * 320.0 || [llength $slow] == 0} {
      continue
    }
    set count [llength $slow]
    set x [expr {$sum_x / $count / 1000.0}]
    set y [expr {$sum_y / $count / 1000.0}]
    incr grade_split
    puts [format "Scan enable net %s: slowest load %.1f ps, %d loads to a new buffer at %.1f %.1f um" \
      [get_full_name $net] $worst $count $x $y]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $slow -location [list $x $y] \
      -buffer_name grade_scan_en_buf_$grade_split -net_name grade_scan_en_net_$grade_split
  }
  set_case_analysis 0 [get_ports $scan_enable_port]
  puts "Gave $grade_split groups of slow scan-enable loads a buffer of their own"
}

# Hold on the input ports
# Sign-off times port hold against a reference register that at FF arrives before the
# register mean (the margins above say by how much on rel2). Paths from the input ports are
# repaired to a margin of their own here, with the register-launched paths set aside, which the
# stage's own repair takes at its usual margin.
if {[dict exists $grade_plan port_hold_ps]} {
  set_false_path -hold -from [all_registers]
  repair_timing -hold -hold_margin [dict get $grade_plan port_hold_ps] -setup_margin $grade_setup_guard_ps
  unset_path_exceptions -hold -from [all_registers]
}

# Hold at the SRAM inputs
# The SRAMs' own hold times come with the 10% derate, and sign-off reads their write data short of
# the flow's figure (margins above). The paths that end at an SRAM pin are repaired to a margin of
# their own, with every other endpoint within that margin set aside for the repair.
if {[dict exists $grade_plan sram_hold_ps]} {
  set grade_sram_margin [dict get $grade_plan sram_hold_ps]
  set grade_other_pins {}
  set grade_other_ports {}
  set grade_sram_pins 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $grade_sram_margin] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      lappend grade_other_ports [get_ports $name]
    } elseif {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      incr grade_sram_pins
    } else {
      lappend grade_other_pins $pin
    }
  }
  puts [format "SRAM input pins under %s ps of hold: %d; other endpoints set aside: %d" \
    $grade_sram_margin $grade_sram_pins [expr {[llength $grade_other_pins] + [llength $grade_other_ports]}]]
  if {$grade_sram_pins > 0} {
    if {[llength $grade_other_pins] > 0} {
      set_false_path -hold -to $grade_other_pins
    }
    if {[llength $grade_other_ports] > 0} {
      set_false_path -hold -to $grade_other_ports
    }
    repair_timing -hold -hold_margin $grade_sram_margin -setup_margin $grade_setup_guard_ps
    if {[llength $grade_other_pins] > 0} {
      unset_path_exceptions -hold -to $grade_other_pins
    }
    if {[llength $grade_other_ports] > 0} {
      unset_path_exceptions -hold -to $grade_other_ports
    }
  }
}

