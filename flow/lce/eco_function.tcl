# lce functional ECO on the routed database

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/lce/setup.tcl
source $flow_dir/lib/flow.tcl
source $flow_dir/lce/scan.tcl

set start_odb $::env(ECO_START_ODB)
set start_spef $::env(ECO_START_SPEF)
set patch_file $::env(ECO_PATCH)
set eco_dir $build_dir/eco
file mkdir $eco_dir $report_dir

# Time the shift mode, whose scan paths the restitch changes
# Functional timing is repaired afterwards on the extracted layout.
set ::clock_tree_built 1
load_design $start_odb shift
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach scene [get_scenes] {
  read_spef -corner $scene $start_spef
}
set block [ord::get_db_block]
set db [ord::get_db]

# Give each net without guides those of release 1.0's route stage
# Release 1.0's ECO stage drops the guides of every net that its routing holds (eco_route.tcl),
# so its database keeps guides only for the nets that it rerouted. The incremental global
# routing below takes every other net along its guides, detailed routing leaves a net without
# guides unrouted, and the later attempts, eco_guides.tcl and the timing ECO read each net's
# guides from the file that this session writes. The route stage's guides are those that the
# held wires were routed along.
set guide_start [clock seconds]
set guide_db [odb::dbDatabase_create]
odb::read_db $guide_db $::env(ECO_GUIDE_ODB)
set guide_block [[$guide_db getChip] getBlock]
set tech [$db getTech]
set guided_nets 0
set copied_guides 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getGuides]] > 0} {
    continue
  }
  set source_net [$guide_block findNet [$net getName]]
  if {$source_net eq "NULL"} {
    continue
  }
  foreach guide [$source_net getGuides] {
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} {
      set via_layer [$tech findLayer [$via_layer getName]]
    }
    odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via_layer [$guide getBox] \
      [$guide isCongested]
    incr copied_guides
  }
  incr guided_nets
}
odb::dbDatabase_destroy $guide_db
puts "Took $copied_guides guides of $guided_nets nets from $::env(ECO_GUIDE_ODB) in\
  [expr {[clock seconds] - $guide_start}] s"
source $patch_file

# Odb keeps brackets in names escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_start_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "instance $name is not in the start database"
  }
  return $inst
}

# Note each cell's master and place and each net's pins, to find afterwards what changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set masters [dict create]
set places [dict create]
set nets_before [dict create]
set start_insts [$block getInsts]
foreach inst $start_insts {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set start_cells [llength $start_insts]
global_route -start_incremental

# Single-input buffers that the flow put on ports and paths
proc is_buffer {inst} {
  return [regexp {^(BUFx|HB[0-9]x)} [[$inst getMaster] getName]]
}

# Follow an input port through its port and hold buffers to the net that the logic reads
proc port_logic_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads [lsearch -all -inline -not -exact [$net getITerms] {}]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer $inst]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# Make the nets of the patch
# Boundary nets are the start database's own; clocks and the scan enable are hooked up
# after placement, to the nearest leaf of their tree.
set eco_nets [dict create]
set deferred [dict create]
set index 0
dict for {name source} $eco_boundary {
  switch [lindex $source 0] {
    cell {
      set iterm [[find_start_inst [lindex $source 1]] findITerm [lindex $source 2]]
      dict set eco_nets $name [output_net $iterm]
    }
    port {
      if {[lindex $source 1] eq $scan_enable_port} {
        dict set deferred $name scan_enable
      } else {
        dict set eco_nets $name [port_logic_net [lindex $source 1]]
      }
    }
    clock {
      dict set deferred $name [lindex $source 1]
    }
  }
}
foreach {name master role connections} $eco_cells {
  dict for {pin net} $connections {
    if {![dict exists $eco_nets $net] && ![dict exists $deferred $net]} {
      dict set eco_nets $net [odb::dbNet_create $block "eco_net_$index"]
      incr index
    }
  }
}

# Add the cells, plain flops as their scan twins
set new_cells {}
set sequential {}
set scan_flops {}
set clock_pins {}
set enable_pins {}
set index 0
foreach {name master role connections} $eco_cells {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
    set master SDFHx${drive}_ASAP7_75t_$flavour
  }

  # Drive a gated clock with a stronger gate, as clock tree synthesis would have
  if {[regexp {^ICGx[0-9]+_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
    set master ICGx3_ASAP7_75t_$flavour
  }
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "no master $master"
  }
  if {$role eq "sequential"} {
    set inst_name [db_name $name]
  } else {
    set inst_name eco_cell_$index
    incr index
  }
  if {[$block findInst $inst_name] ne "NULL"} {
    error "instance $inst_name is already in the database"
  }
  set inst [odb::dbInst_create $block $cell_master $inst_name]
  lappend new_cells $inst
  if {$role eq "sequential"} {
    lappend sequential $inst
  }
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
    lappend enable_pins [$inst findITerm SE]
  }
  dict for {pin net} $connections {
    if {[dict exists $deferred $net]} {
      set kind [dict get $deferred $net]
      if {$kind eq "scan_enable"} {
        lappend enable_pins [$inst findITerm $pin]
      } else {
        lappend clock_pins [list [$inst findITerm $pin] $kind]
      }
    } else {
      [$inst findITerm $pin] connect [dict get $eco_nets $net]
    }
  }
}
puts "Added [llength $new_cells] cells of the patched netlist, [llength $scan_flops] of them scan flops"

# Net of an added cell's pin in the patched netlist
proc patch_net {name pin} {
  global eco_cells eco_nets
  foreach {cell master role connections} $eco_cells {
    if {$cell eq $name} {
      return [dict get $eco_nets [dict get $connections $pin]]
    }
  }
  error "the patch has no cell $name"
}

# Add a gate of the hand patch
proc patch_gate {master inputs} {
  global block db new_cells patch_index
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_patch_$patch_index]
  set output [odb::dbNet_create $block eco_patch_net_$patch_index]
  incr patch_index
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  lappend new_cells $inst
  return $output
}
set patch_index 0

# Patch the read data, the response and the ready on their own nets
# The patched RTL changes the ID, maps ZERO_PIXELS for reads and adds its read flag on top
# of the other flags, so each change is a gate in front of an existing pin. FRAME equals
# FRAMES bits 6:0, since both load the same value on the same event, and synthesis keeps
# one register for both.
set read_flag [patch_net u_ahb_regs.read_zero_pixels_reg QN]
set read_next [patch_net u_ahb_regs.read_zero_pixels_reg D]
proc start_qn {name} {
  return [output_net [[find_start_inst $name] findITerm QN]]
}
set only_id_clear [patch_gate AND3x1_ASAP7_75t_R [list A [start_qn u_ahb_regs.read_ctrl_reg] \
  B [start_qn u_ahb_regs.read_status_reg] C [start_qn u_ahb_regs.read_window_reg]]]
set only_id_rest [patch_gate NAND3x1_ASAP7_75t_R [list A $only_id_clear \
  B [start_qn u_ahb_regs.read_frames_reg] C [start_qn u_ahb_regs.read_param_reg]]]
set only_id [patch_gate NOR2x1_ASAP7_75t_R [list A [start_qn u_ahb_regs.read_id_reg] B $only_id_rest]]
set not_only_id [patch_gate INVx1_ASAP7_75t_R [list A $only_id]]

for {set bit 0} {$bit < 32} {incr bit} {
  set port_net [[$block findBTerm "hrdata\[$bit\]"] getNet]
  set load ""
  set net $port_net
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      break
    }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
  if {$load eq ""} {
    error "hrdata\[$bit\] has no buffer between its logic and the port"
  }
  if {$bit < 25} {
    set value_qn [patch_net "u_ahb_regs.zero_pixels\[$bit\]_reg" QN]
  } else {
    set value_qn [start_qn "u_ahb_regs.frames\[[expr {$bit - 25}]\]_reg"]
  }
  if {$bit == 0} {
    set net [patch_gate AND2x2_ASAP7_75t_R [list A $net B $not_only_id]]
  } elseif {$bit == 1} {
    set net [patch_gate OR2x2_ASAP7_75t_R [list A $net B $only_id]]
  }
  set selected [patch_gate NOR2x1_ASAP7_75t_R [list A $read_flag B $value_qn]]
  set data [patch_gate AO21x1_ASAP7_75t_R [list A1 $read_flag A2 $net B $selected]]
  $load disconnect
  $load connect $data
}

foreach {name gate} {hreadyout_reg OR2x2_ASAP7_75t_R hresp_reg AND2x2_ASAP7_75t_R} {
  set pin [[find_start_inst $name] findITerm D]
  set old_next [$pin getNet]
  if {$gate eq "OR2x2_ASAP7_75t_R"} {
    set next [patch_gate $gate [list A $old_next B $read_next]]
  } else {
    set next [patch_gate $gate [list A $old_next B [patch_gate INVx1_ASAP7_75t_R [list A $read_next]]]]
  }
  $pin disconnect
  $pin connect $next
}
puts "Added [expr {[llength $new_cells] - [llength [concat $eco_cells]] / 4}] gates of the hand patch"

# Place the registers beside their logic: the count and hold registers at the output stage,
# the fabric register at the register slave
proc centroid {pattern} {
  set x 0
  set y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] ix iy
      incr x $ix
      incr y $iy
      incr count
    }
  }
  if {$count == 0} {
    error "no instance matches $pattern"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set anchors [dict create]
set output_stage [centroid {u_output_stage.transport_pixels*}]
set register_slave [centroid {u_ahb_regs.frames*}]
foreach inst $sequential {
  if {[string match u_ahb_regs.zero_pixels* [$inst getName]]
      || [string match u_ahb_regs.read_zero_pixels* [$inst getName]]} {
    dict set anchors $inst $register_slave
  } else {
    dict set anchors $inst $output_stage
  }
}

# Settle each added gate at the mean of the cells on its nets, registers held at their anchors
set positions [dict create]
foreach inst $new_cells {
  if {[dict exists $anchors $inst]} {
    dict set positions $inst [dict get $anchors $inst]
  } else {
    dict set positions $inst $register_slave
  }
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $anchors $inst]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $positions $peer]} {
          lassign [dict get $positions $peer] px py
        } else {
          lassign [$peer getLocation] px py
        }
        incr x $px
        incr y $py
        incr count
      }
    }
    if {$count > 0} {
      dict set positions $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
dict for {inst position} $positions {
  $inst setLocation {*}$position
  $inst setPlacementStatus PLACED
}

# Legalize with every start cell locked, so that only added cells move
proc lock_start_cells {status} {
  global start_insts
  foreach inst $start_insts {
    $inst setPlacementStatus $status
  }
}
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
check_placement

# Hang each new clock sink on the nearest leaf of its own tree that no clock gate drives
# A leaf takes a few new sinks at most, to keep its slew.
set leaves [dict create clk {} hclk {}]
foreach inst $start_insts {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set driver ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {[dict exists $leaves $root]} {
    dict lappend leaves $root [list {*}[$inst getLocation] $clock_net]
  }
}
set leaf_sinks [dict create]
foreach entry $clock_pins {
  lassign $entry pin root
  lassign [[$pin getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign $leaf lx ly net
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    set used [expr {[dict exists $leaf_sinks $net] ? [dict get $leaf_sinks $net] : 0}]
    if {$used < 6 && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no $root leaf for [[$pin getInst] getName]"
  }
  $pin connect $best
  dict incr leaf_sinks $best
  puts "Clock [[$pin getInst] getName] on [$best getName], [expr {$best_distance / 1000.0}] um away"
}

# Buffer each new gated clock into groups of at most 9 flops
# A clock gate that drives 25 flops alone gives their clock pins some 300 ps of slew.
set clock_buffer_cell BUFx4_ASAP7_75t_$first_flavour
set clock_buffers 0
foreach inst $sequential {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  set groups [expr {([llength $sinks] + 8) / 9}]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer_cell] \
      eco_clock_buffer_$clock_buffers]
    set net [odb::dbNet_create $block eco_clock_net_$clock_buffers]
    $net setSigType CLOCK
    incr clock_buffers
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach member $members {
      lassign $member mx my iterm
      incr x $mx
      incr y $my
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
  }
}
puts "Added $clock_buffers clock buffers under new clock gates"

# Take the scan enable from the nearest start scan flop
set enable_nets {}
foreach inst $start_insts {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend enable_nets [list {*}[$inst getLocation] [[$inst findITerm SE] getNet]]
  }
}
foreach pin $enable_pins {
  lassign [[$pin getInst] getLocation] x y
  set best ""
  foreach entry $enable_nets {
    lassign $entry ex ey net
    set distance [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
}

# Scan-in pin of a chain element
proc scan_input {inst} {
  set pin [$inst findITerm SI]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm D]
  }
  return $pin
}

# Chain element that a net feeds, through any hold buffers
# Run r30's release 1.0 has scan paths with six hold buffers and more, so follow up to 16.
proc scan_successor {start} {
  set found {}
  set nets [list $start]
  for {set depth 0} {$depth < 17 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {($pin eq "SI" && [string match SDFH* $master])
            || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
            || ($pin eq "A" && [string match scan_out_buffer_* [$inst getName]])} {
          lappend found $iterm
        } elseif {$pin eq "A" && [is_buffer $inst] && ![$iterm isOutputSignal]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    error "net [$start getName] feeds [llength $found] chain elements"
  }
  return [lindex $found 0]
}

proc element_output {inst} {
  set pin [$inst findITerm QN]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Q]
  }
  return [output_net $pin]
}

# Trace every chain from its scan input buffer to its scan output buffer
proc trace_chains {} {
  global scan_chains
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
    set elements {}
    while {1} {
      set iterm [scan_successor $net]
      set inst [$iterm getInst]
      if {[string match scan_out_buffer_* [$inst getName]]} {
        if {[$inst getName] ne "scan_out_buffer_$chain"} {
          error "chain $chain ends at [$inst getName]"
        }
        break
      }
      lappend elements $inst
      if {[llength $elements] > 2000} {
        error "chain $chain does not end"
      }
      set net [element_output $inst]
    }
    lappend chains $elements
  }
  return $chains
}

proc flop_count {elements} {
  set count 0
  foreach inst $elements {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Insert a flop in front of a chain element, rewiring scan-in pins only
proc insert_before {flop element} {
  set pin [scan_input $element]
  set net [$pin getNet]
  [$flop findITerm SI] connect $net
  $pin disconnect
  $pin connect [element_output $flop]
}

# Take a flop out of its chain, joining its neighbours, if nothing but the next scan-in
# pin hangs between them (a hold buffer there would be left driving nothing)
proc can_remove {chain_elements position} {
  set flop [lindex $chain_elements $position]
  if {$position >= [llength $chain_elements] - 1} {
    return 0
  }
  set next [lindex $chain_elements [expr {$position + 1}]]
  return [expr {[[scan_input $next] getNet] eq [element_output $flop]}]
}
proc remove_from_chain {chain_elements position} {
  set flop [lindex $chain_elements $position]
  set next [lindex $chain_elements [expr {$position + 1}]]
  set pin [scan_input $next]
  set net [[$flop findITerm SI] getNet]
  $pin disconnect
  $pin connect $net
  [$flop findITerm SI] disconnect
}

set chains [trace_chains]
set roots [dict create]
foreach elements $chains {
  foreach inst $elements {
    dict set roots $inst [clock_root [$inst findITerm CLK]]
  }
}
foreach inst $scan_flops {
  dict set roots $inst [clock_root [$inst findITerm CLK]]
}
set before_counts {}
foreach elements $chains {
  lappend before_counts [flop_count $elements]
}
puts "Chains before the ECO: $before_counts flops"

# Put the new fabric flops at the heads of the chains that start on the fabric clock
set heads {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [lindex $chains $chain 0]
  if {[dict get $roots $first] eq "hclk"} {
    lappend heads $chain
  }
}
if {[llength $heads] == 0} {
  error "no chain starts with a fabric clock flop"
}
# Keep flops of one clock leaf together, so that only the joins between leaves need hold
# buffers in shift mode
set fabric_flops {}
set core_groups [dict create]
foreach inst $scan_flops {
  set leaf [[[$inst findITerm CLK] getNet] getName]
  if {[dict get $roots $inst] eq "hclk"} {
    lappend fabric_flops [list $leaf [lindex [$inst getLocation] 0] $inst]
  } elseif {[dict get $roots $inst] eq $core_clock} {
    dict lappend core_groups $leaf $inst
  } else {
    error "new flop [$inst getName] has clock root [dict get $roots $inst]"
  }
}
set fabric_flops [lsort -index 0 [lsort -integer -index 1 $fabric_flops]]
set share [expr {([llength $fabric_flops] + [llength $heads] - 1) / [llength $heads]}]
set position 0
foreach chain $heads {
  set group [lrange $fabric_flops $position [expr {$position + $share - 1}]]
  incr position $share
  set elements [lindex $chains $chain]
  foreach entry $group {
    set flop [lindex $entry 2]
    insert_before $flop [lindex $elements 0]
    set elements [linsert $elements 0 $flop]
  }
  lset chains $chain $elements
}

# Core flop of a chain nearest to a point
proc nearest_core_element {chains x y only} {
  global roots core_clock
  set best ""
  set elements [lindex $chains $only]
  for {set position 0} {$position < [llength $elements]} {incr position} {
    set inst [lindex $elements $position]
    if {[dict get $roots $inst] ne $core_clock || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "chain $only has no core flop"
  }
  return $best
}

proc chain_centre {elements} {
  set sum 0
  foreach inst $elements {
    incr sum [lindex [$inst getLocation] 0]
  }
  return [expr {$sum / [llength $elements]}]
}

# Move core flops from one chain to its neighbouring strip, those nearest that strip first
proc move_flops {from to count} {
  global chains roots core_clock
  set target_x [chain_centre [lindex $chains $to]]
  for {set moved 0} {$moved < $count} {incr moved} {
    set elements [lindex $chains $from]
    set best ""
    for {set position 1} {$position < [llength $elements]} {incr position} {
      set inst [lindex $elements $position]
      if {[dict get $roots $inst] ne $core_clock || ![string match SDFH* [[$inst getMaster] getName]]
          || ![can_remove $elements $position]} {
        continue
      }
      set distance [expr {abs([lindex [$inst getLocation] 0] - $target_x)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no core flop of chain $from can move"
    }
    set flop [lindex $elements $best]
    remove_from_chain $elements $best
    lset chains $from [lreplace $elements $best $best]
    set position [nearest_core_element $chains {*}[$flop getLocation] $to]
    set elements [lindex $chains $to]
    insert_before $flop [lindex $elements $position]
    lset chains $to [linsert $elements $position $flop]
  }
}

# Set each chain's length, the longer ones on the chains that are longest now
set new_core [llength [concat {*}[dict values $core_groups]]]
set total $new_core
set by_count {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [flop_count [lindex $chains $chain]]
  incr total $count
  lappend by_count [list $count $chain]
}
set base [expr {$total / $scan_chains}]
set longer [expr {$total % $scan_chains}]
set targets [lrepeat $scan_chains $base]
foreach entry [lrange [lsort -integer -decreasing -index 0 $by_count] 0 [expr {$longer - 1}]] {
  lset targets [lindex $entry 1] [expr {$base + 1}]
}
proc shortfall {chain} {
  global chains targets
  return [expr {[lindex $targets $chain] - [flop_count [lindex $chains $chain]]}]
}

# Pass the excess of the chains with fabric heads to their neighbouring strips
set order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend order [list [chain_centre [lindex $chains $chain]] $chain]
}
set order [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
foreach chain $order {
  set index [lsearch $order $chain]
  for {set step 1} {[shortfall $chain] < 0 && $step < $scan_chains} {incr step} {
    foreach neighbour [list [lindex $order [expr {$index - $step}]] [lindex $order [expr {$index + $step}]]] {
      if {$neighbour eq "" || [shortfall $chain] >= 0 || [shortfall $neighbour] <= 0} {
        continue
      }
      move_flops $chain $neighbour [expr {min(-[shortfall $chain], [shortfall $neighbour])}]
    }
  }
}

# Fill each chain's shortfall with a run of new core flops, kept in leaf and serpentine order
set ordered {}
foreach leaf [lsort [dict keys $core_groups]] {
  lappend ordered {*}[serpentine [dict get $core_groups $leaf]]
}
foreach chain [lreverse $order] {
  set count [shortfall $chain]
  if {$count <= 0} {
    continue
  }
  set run [lrange $ordered 0 [expr {$count - 1}]]
  set ordered [lrange $ordered $count end]
  set x 0
  set y 0
  foreach flop $run {
    lassign [$flop getLocation] fx fy
    incr x $fx
    incr y $fy
  }
  set position [nearest_core_element $chains [expr {$x / $count}] [expr {$y / $count}] $chain]
  set elements [lindex $chains $chain]
  set next [lindex $elements $position]
  foreach flop [lreverse $run] {
    insert_before $flop $next
    set elements [linsert $elements $position $flop]
    set next $flop
  }
  lset chains $chain $elements
}
if {[llength $ordered] > 0} {
  error "[llength $ordered] new core flops were left off the chains"
}

# Check the chains as wired and write their table
set chains [trace_chains]
set counts {}
set handle [open $eco_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set elements [lindex $chains $chain]
  set count [flop_count $elements]
  lappend counts $count
  puts $handle "chain $chain $count $scan_in_pattern\[$chain\] $scan_out_pattern\[$chain\]"
  foreach inst $elements {
    set kind [expr {[string match SDFH* [[$inst getMaster] getName]] ? "flop" : "lockup"}]
    puts $handle "$kind [plain_name $inst] [clock_root [$inst findITerm CLK]]"
  }
}
close $handle
puts "Chains after the ECO: $counts flops"
if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
  error "the chains differ by more than one flop"
}
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    error "new flop [$inst getName] is on no chain"
  }
}

# Buffer the ECO's heavily loaded and long nets
# The read flag alone drives 64 gate inputs, and the hold bus and some restitched scan nets run
# 100 um and more, past the kit's 320 ps slew limit when a flop drives them. The buffers go in
# by hand, because repair_design would also resize the start cells that drive such nets.
set buffer_cell BUFx4_ASAP7_75t_R
set buffer_index 0
proc add_buffer {input_net x y} {
  global block db buffer_cell buffer_index new_cells
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] eco_buffer_$buffer_index]
  set output [odb::dbNet_create $block eco_buffer_net_$buffer_index]
  incr buffer_index
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  return $output
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
      return 1
    }
  }
  return 0
}
set candidates {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [is_clock_net $net]
      || [llength [$net getBTerms]] > 0 || [net_driver $net] eq ""} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    lappend candidates $net
  }
}

# Load pins that the ECO put on a net
proc added_loads {net} {
  global nets_before
  set before {}
  if {[dict exists $nets_before [$net getName]]} {
    set before [dict get $nets_before [$net getName]]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]
        && "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $before} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Split the fanouts of new nets over 16 into groups of neighbouring loads, each behind a buffer
set max_fanout 16
foreach net $candidates {
  if {[dict exists $nets_before [$net getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  if {[llength $loads] <= $max_fanout} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 0]
      incr y [lindex $member 1]
    }
    set output [add_buffer $net [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $output
    }
  }
}

# Repeat each net's far new loads every 70 um at most
set max_span 70000
foreach net $candidates {
  lassign [[[net_driver $net] getInst] getLocation] dx dy
  set far {}
  foreach iterm [added_loads $net] {
    lassign [[$iterm getInst] getLocation] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > $max_span} {
      lappend far [list $lx $ly $iterm]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set tx 0
  set ty 0
  foreach entry $far {
    incr tx [lindex $entry 0]
    incr ty [lindex $entry 1]
  }
  set tx [expr {$tx / double([llength $far])}]
  set ty [expr {$ty / double([llength $far])}]
  set span [expr {abs($tx - $dx) + abs($ty - $dy)}]
  set stages [expr {int(ceil($span / $max_span))}]
  set input $net
  for {set stage 1} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set input [add_buffer $input [expr {$dx + $fraction * ($tx - $dx)}] \
      [expr {$dy + $fraction * ($ty - $dy)}]]
  }
  foreach entry $far {
    set iterm [lindex $entry 2]
    $iterm disconnect
    $iterm connect $input
  }
}
puts "Added $buffer_index buffers on long and heavily loaded nets"

# Repair hold in shift mode, where the restitched scan paths are timed
# The margin also lifts the start database's own scan paths at the fast corner.
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
puts "Hold repair in shift mode added [expr {[llength [$block getInsts]] - $cells_before_hold}] cells"
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
check_placement
foreach inst $start_insts {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne [dict get $masters $name]
      || [list [$inst getLocation] [$inst getOrient]] ne [dict get $places $name]} {
    error "start cell $name was changed"
  }
}

# Drop the wires of every net whose pins changed and of every net on an added cell
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
# Sort the added cells into 5 um bins, so that each wire shape meets only its neighbours
# Each cell counts 0.2 um wider all round, since a held wire that runs beside a new pin breaks
# the end-of-line keep-out on M2 without crossing the cell.
set bin 5000
set margin 200
set cell_bins [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lassign $entry x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend cell_bins "$bx,$by" $entry
    }
  }
}
puts "[dict size $touched] nets changed pins"

# Drop as well the wires that cross or touch an added cell on M1 to M3, where its pins are reached
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"
      || [dict exists $touched [$net getName]]} {
    continue
  }
  set hit 0
  $paths begin [$net getWire]
  while {!$hit && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2 M3}} {
        continue
      }
      set boxes {}
      for {set bx [expr {[$shape xMin] / $bin}]} {$bx <= [$shape xMax] / $bin} {incr bx} {
        for {set by [expr {[$shape yMin] / $bin}]} {$by <= [$shape yMax] / $bin} {incr by} {
          if {[dict exists $cell_bins "$bx,$by"]} {
            lappend boxes {*}[dict get $cell_bins "$bx,$by"]
          }
        }
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1
            && [$shape yMax] > $y0} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
  }
  if {$hit} {
    dict set touched [$net getName] $net
    incr crossing
  }
}
puts "Rerouting $crossing nets that cross an added cell"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set added [expr {[llength [$block getInsts]] - $start_cells}]
puts "The ECO added $added cells and reroutes [dict size $touched] nets"
global_route -end_incremental

# Route globally every net that still has no guide
# The incremental global routing above routes only the nets whose pins changed. A net whose
# wires were dropped and that has no guide from either database is routed here, and a net that
# keeps its wires but has no guide stops the ECO, since any held net may be released later.
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided $net
  }
}
if {[llength $unguided] > 0} {
  set rerouted 0
  foreach net $unguided {
    grt::add_net_to_route $net
    if {[dict exists $touched [$net getName]]} {
      incr rerouted
    }
  }
  global_route
  set missing {}
  foreach net $unguided {
    if {[llength [$net getGuides]] == 0} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] nets still have no route guide: [lrange $missing 0 9]"
  }
  puts "Routed globally [llength $unguided] nets that had no guide, $rerouted of them rerouted here"
}

# Find the access points of the new pins here, for the routing session
global_connect
pin_access
file delete -force $eco_dir/5_eco.odb {*}[glob -nocomplain $eco_dir/5_eco_*]
write_db $eco_dir/5_eco_pa.odb
write_guides $eco_dir/5_eco.guide
set handle [open $eco_dir/5_eco_plan.txt w]
puts $handle [dict create eco_cells $added eco_nets [dict size $touched] \
  eco_crossing_nets $crossing chains [join $counts ,]]
close $handle
