# Scan insertion

# Swap every plain flop for the scan flop of the same drive and flavour
# OpenROAD's scan_replace crashes on this kit, so the swap is done in odb.
# SDFH has the same D, CLK and QN as DFFHQN, with SE and SI added.
proc swap_scan_flops {} {
  global scan_enable_port
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }

    # Note the nets, then rebuild the instance under its own name
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "Swapped $swapped flops for scan flops"
  return $swapped
}

# Trace a clock pin back to its port through gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return [[$inst getMaster] getName]
    }
    set net [$input getNet]
  }
  return none
}

# Clocks that launch the paths into a pin
# A chain must not end on a register that captures a crossing, which sign-off takes for a
# synchronizer's first stage.
proc launch_clocks {pin} {
  sta::worst_slack_cmd max
  set clocks {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^]} [$path tag] -> clock] && $clock ni $clocks} {
        lappend clocks $clock
      }
    }
    $paths finish
  }
  return [lsort $clocks]
}

# Net on an output pin, made if missing
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Instance name without odb's escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Remove buffers and ties left driving nothing
proc remove_unloaded_logic {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Order flops along a serpentine inside a strip, north to south
proc serpentine {flops} {
  set band 5.4
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / 1000.0 / $band)}]
    set sweep [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $sweep $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -decreasing -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Put a buffer between a port and the chain, placed at the port for legalization to move
proc port_buffer {port input_net output_net name} {
  global port_buffer_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $port_buffer_cell]
  set buffer [odb::dbInst_create $block $master $name]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
}

# Stitch the scan flops into balanced chains by location
# Each chain holds one vertical strip of the die, its flops grouped by clock so that a chain
# crosses between the trees at most once, through a lockup latch on the launching clock,
# and ends on a core flop beside its scan output.
proc stitch_scan_chains {order_file} {
  global scan_chains scan_in_pattern scan_out_pattern lockup_cell synchronizer_first_stage core_clock
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Collect scan flops and their clock roots
  set flops {}
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
      dict set roots $inst [clock_root [$inst findITerm CLK]]
    }
  }
  if {[llength $flops] < 2 * $scan_chains} {
    error "only [llength $flops] scan flops for $scan_chains chains"
  }

  # Reserve for each chain the core flop nearest its scan output, to end the chain there
  # Functional mode gives scan_out the output budget of a stream port, which a chain ending
  # across the die misses.
  set taken [dict create]
  set ends {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set box [[$block findBTerm "$scan_out_pattern\[$chain\]"] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set candidates {}
    foreach flop $flops {
      if {[dict get $roots $flop] ne $core_clock || [dict exists $taken $flop] ||
          [string match $synchronizer_first_stage [plain_name $flop]]} {
        continue
      }
      lassign [$flop getLocation] x y
      lappend candidates [list [expr {abs($x - $port_x) + abs($y - $port_y)}] $flop]
    }
    set best ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      set flop [lindex $candidate 1]
      if {[launch_clocks [sta::find_pin [plain_name $flop]/D]] eq [list $core_clock]} {
        set best $flop
        break
      }
    }
    if {$best eq ""} {
      error "no core flop to end scan chain $chain"
    }
    dict set taken $best 1
    lappend ends $best
  }

  # Cut the die into strips of equal flop count
  set by_x {}
  foreach flop $flops {
    if {![dict exists $taken $flop]} {
      lappend by_x [list [lindex [$flop getLocation] 0] $flop]
    }
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chains}]
    set strip {}
    foreach entry [lrange $by_x $start [expr {$end - 1}]] {
      lappend strip [lindex $entry 1]
    }
    set start $end

    # Group by clock root, the fabric clock first, and within it by clock gate from north
    # to south, so that neighbours in a chain share a branch of the tree and need no hold
    # buffers for the skew between branches; then end at the reserved flop
    set groups [dict create]
    foreach flop $strip {
      set gate [[[$flop findITerm CLK] getNet] getName]
      dict lappend groups [list [dict get $roots $flop] $gate] $flop
    }
    set keyed {}
    dict for {key members} $groups {
      set sum 0
      foreach flop $members {
        incr sum [lindex [$flop getLocation] 1]
      }
      lappend keyed [list [lindex $key 0] [expr {$sum / [llength $members]}] $members]
    }
    set ordered {}
    foreach entry [lsort -index 0 -decreasing [lsort -index 1 -integer -decreasing $keyed]] {
      lappend ordered {*}[serpentine [lindex $entry 2]]
    }
    lappend ordered [lindex $ends $chain]
    lappend chains $ordered
  }
  set total [llength $flops]

  # Wire each chain
  set lockup_master [$db findMaster $lockup_cell]
  set handle [open $order_file w]
  set lockups 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set ordered [lindex $chains $chain]
    set in_port [$block findBTerm "$scan_in_pattern\[$chain\]"]
    set out_port [$block findBTerm "$scan_out_pattern\[$chain\]"]
    set port_net [$in_port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "$scan_in_pattern\[$chain\]"]
      $in_port connect $port_net
    }

    # Buffer the scan ports, which buffer_ports saw before they had loads or drivers
    set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    port_buffer $in_port $port_net $previous_net "scan_in_buffer_$chain"
    set previous_flop ""
    puts $handle "chain $chain [llength $ordered] $scan_in_pattern\[$chain\] $scan_out_pattern\[$chain\]"
    foreach flop $ordered {
      if {$previous_flop ne "" && [dict get $roots $previous_flop] ne [dict get $roots $flop]} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        lassign [$flop getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $previous_net
        puts $handle "lockup [plain_name $latch] [dict get $roots $previous_flop]"
        incr lockups
      }
      [$flop findITerm SI] connect $previous_net
      set previous_net [output_net [$flop findITerm QN]]
      set previous_flop $flop
      puts $handle "flop [plain_name $flop] [dict get $roots $flop]"
    }

    # Move the scan output from its tie to the chain end
    set tie_net [$out_port getNet]
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    $out_port connect $out_net
    port_buffer $out_port $previous_net $out_net "scan_out_buffer_$chain"
    remove_unloaded_logic $tie_net
  }
  close $handle
  puts "Stitched $total flops into $scan_chains chains with $lockups lockup latches"
  return [dict create scan_flops $total scan_chains $scan_chains lockups $lockups]
}
