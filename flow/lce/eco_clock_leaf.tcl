# lce clock leaf repair on the extracted routed database

# Sign-off limits the slew at every register clock pin to 60 ps at TT. A register that the tree
# hangs on a branch net rather than a leaf, far from the branch buffer, gets a slow edge: on run
# r30 the clock gate enable flop of lane 0, gate 0, read 61.1 ps at TT (69.2 ps at SS) on the net
# of clkbuf_4_3__f_clk_regs, while every register on a leaf read 38 ps or less at SS. Move each
# register clock pin slower than ECO_CLOCK_LEAF (ps, at SS) to the nearest leaf of the ungated tree.
set clock_leaf_limit_ps $::env(ECO_CLOCK_LEAF)
set clock_leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_clk(_regs)?$} [$inst getName]]} {
    lappend clock_leaves $inst
  }
}
if {[llength $clock_leaves] == 0} {
  error "no leaf buffer of the ungated clock tree found"
}

# Reconnect each slow clock pin
set clock_moved 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_leaf_limit_ps} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set nearest ""
  set nearest_distance 0
  foreach leaf $clock_leaves {
    set leaf_net [[$leaf findITerm Y] getNet]
    if {$leaf_net eq "NULL" || [$leaf_net getName] eq [$old_net getName]} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set old_sta_net [get_nets -of_objects $pin]
  set new_sta_net [get_nets -of_objects [get_pins [$nearest getName]/Y]]
  puts [format "Clock pin %s at %.1f ps: from %s to %s, %.1f um away" [get_full_name $pin] $slew \
    [get_full_name $old_sta_net] [get_full_name $new_sta_net] [expr {$nearest_distance / 1000.0}]]
  disconnect_pin $old_sta_net $pin
  connect_pin $new_sta_net $pin
  incr clock_moved
}
puts "Moved $clock_moved register clock pins to a nearer leaf"
