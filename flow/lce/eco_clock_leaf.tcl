# lce clock leaf repair on the extracted routed database

# Sign-off limits the slew at every register clock pin to 60 ps at TT. A register that the tree
# hangs on a branch net rather than a leaf, far from the branch buffer, gets a slow edge: on run
# r30 the clock gate enable flop of lane 0, gate 0, read 61.1 ps at TT (69.2 ps at SS) on the net
# of clkbuf_4_3__f_clk_regs, while every register on a leaf read 38 ps or less at SS. Move each
# register clock pin slower than ECO_CLOCK_LEAF (ps, at SS) to the nearest leaf of its own
# ungated tree (clk or clk_regs). A pin behind a clock gate stays where it is, since a leaf of the
# ungated tree would drop its gate, and sign-off's clocks check judges it.
set clock_leaf_limit_ps $::env(ECO_CLOCK_LEAF)
set clock_leaves [dict create clk {} clk_regs {}]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(clk|clk_regs)$} [$inst getName] -> tree]} {
    dict lappend clock_leaves $tree $inst
  }
}
if {[llength [dict get $clock_leaves clk]] == 0 || [llength [dict get $clock_leaves clk_regs]] == 0} {
  error "no leaf buffer of the ungated clock trees found"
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
  set output [$old_net getFirstOutput]
  set driver [expr {$output eq "NULL" ? "a port" : [[$output getInst] getName]}]
  if {![regexp {^clkbuf_[0-9a-z_]+_(clk|clk_regs)$} $driver -> tree]} {
    puts [format "Clock pin %s at %.1f ps stays on %s, driven by %s" [get_full_name $pin] $slew \
      [$old_net getName] $driver]
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set nearest ""
  set nearest_distance 0
  foreach leaf [dict get $clock_leaves $tree] {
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

# Repair hold to 5 ps when a pin moved
# The moved pin's leaf net keeps its extracted parasitics, without the new branch, until the
# route below, so the session reads that register's clock edge early. On run r30 sign-off read
# -0.065 ps of hold at FF on the SI pin of the moved register, which the ECO had repaired to its
# 2 ps. The same sign-off read one other hold endpoint below 6 ps (an SRAM address pin, 5.6 ps).
if {$clock_moved > 0} {
  set eco_hold_margin [expr {max($eco_hold_margin, 5)}]
}
