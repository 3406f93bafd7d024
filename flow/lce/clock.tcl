# lce clock tree

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/lce/setup.tcl
source $flow_dir/lib/flow.tcl

# Load both modes, so that the builder also balances the two trees for scan_clk, which
# drives both clock ports in shift mode
set modes {func shift}
load_design $build_dir/place/3_place.odb $modes
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Take the SRAM clock pins off the net so that the tree balances the registers alone
# The tree builder otherwise clocks the SRAMs on a macro branch well ahead of their registers.
set block [ord::get_db_block]
set sram_clocks {}
foreach macro [find_instances fakeram*] {
  set pin [$macro findITerm clk]
  lappend sram_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# Upsize the clock gates, since an ICGx1 driving a gated branch directly missed the 60 ps
# clock slew limit at TT on 26 write-back control flops
foreach gate [find_instances ICGx1_*] {
  set stronger [string map {ICGx1_ ICGx3_} [[$gate getMaster] getName]]
  $gate swapMaster [[ord::get_db] findMaster $stronger]
}

# Build the trees of clk and hclk
set buffers [list BUFx4_ASAP7_75t_$first_flavour BUFx8_ASAP7_75t_$first_flavour \
  BUFx12_ASAP7_75t_$first_flavour]
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12_ASAP7_75t_$first_flavour \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Find the leaf nets below a root
proc tree_leaves {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set branches 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }

      # Dummy loads from the tree builder drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
        incr branches
      }
    }
    if {$branches == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}
# Give each SRAM a leaf buffer of its own beside its clock pin, fed from the net that
# feeds the nearest register leaf
# A 25 fF SRAM clock pin hung straight on a register leaf, 60 um away, slowed that leaf's
# edges to 89 ps at TT on the registers it shares.
set sram_index 0
foreach entry $sram_clocks {
  lassign $entry pin root_net
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf [tree_leaves $root_net] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best [$iterm getInst]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no clock leaf found for [[$pin getInst] getName]"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_${sram_index}]
  set net [odb::dbNet_create $block clknet_sram_${sram_index}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Place the buffer in the channel that the pin faces
  set width [[$best getMaster] getWidth]
  set macro_box [[$pin getInst] getBBox]
  if {$pin_x - [$macro_box xMin] > [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMax] + 1000}]
  } else {
    set x [expr {[$macro_box xMin] - $width - 1000}]
  }
  $buffer setLocation $x [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "SRAM [[$pin getInst] getName] clocked from [$buffer getName] on [$parent getName]"
  incr sram_index
}
detailed_placement
check_placement

# Save the tree; repair runs in a fresh session that reads the SDC with the tree built
# Reading the SDC a second time in one session crashed OpenSTA on the reference pins.
global_connect
save_stage cts 4_1_tree.odb
