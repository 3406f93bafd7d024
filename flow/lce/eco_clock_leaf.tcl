# lce clock leaf repair on the extracted routed database

# Sign-off limits the slew at every register clock pin to 60 ps at TT. A register that the tree
# hangs on a long net far from its driver gets a slow edge: on run r30 the clock gate enable flop
# of lane 0, gate 0, read 61.1 ps at TT (69.2 ps at SS) on the branch net of
# clkbuf_4_3__f_clk_regs, about 30 um from the buffer, while every register on a leaf read 38 ps
# or less at SS. Give each register clock pin slower than ECO_CLOCK_LEAF (ps, at SS) a buffer of
# its own halfway between the net's driver and the register, so that both halves of the long wire
# are short. The register keeps its net and its gate. Moving such a pin to the nearest leaf
# instead hung a 30 um branch on that leaf, whose delay the session could not see before
# routing, and cost hold at sign-off.
set clock_leaf_limit_ps $::env(ECO_CLOCK_LEAF)
set clock_buffered 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_leaf_limit_ps} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net [get_full_name $net] of [get_full_name $pin] has no driving cell"
  }
  lassign [[$iterm getInst] getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set x [expr {($x + $driver_x) / 2000.0}]
  set y [expr {($y + $driver_y) / 2000.0}]
  incr clock_buffered
  puts [format "Clock pin %s at %.1f ps on %s: a buffer of its own at %.1f %.1f um" \
    [get_full_name $pin] $slew [get_full_name $net] $x $y]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $pin -location [list $x $y] \
    -buffer_name eco_clock_buf_$clock_buffered -net_name eco_clock_net_$clock_buffered
}
puts "Gave $clock_buffered register clock pins a buffer of their own"

# Repair hold to 5 ps when a buffer was added
# The new clock nets have no extracted parasitics until the route below. On run r30 a register
# whose clock the session read wrongly in this way missed hold at sign-off by 0.065 ps at FF
# after the ECO had repaired it to its 2 ps. The same sign-off read one other hold endpoint below
# 6 ps (an SRAM address pin, 5.6 ps).
if {$clock_buffered > 0} {
  set eco_hold_margin [expr {max($eco_hold_margin, 5)}]
}
