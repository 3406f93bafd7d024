# lce timing ECO on the routed database

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/lce/setup.tcl
source $flow_dir/lib/flow.tcl
source $flow_dir/../scripts/report_stages.tcl

set ::clock_tree_built 1
load_design $build_dir/route/5_route.odb func
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time on the extracted parasitics, sign-off's when given
set spef $build_dir/eco/5_route.spef
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  set spef $::env(ECO_SPEF)
}
foreach scene [get_scenes] {
  read_spef -corner $scene $spef
}
set before [timing_figures]
puts "Before the ECO: $before"

# Take out any fill, so that new cells find room
remove_fillers
set block [ord::get_db_block]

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
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repair on the extracted parasitics
# Fresh estimates would read slacks that the extraction does not show, and buffer thousands
# of paths that already pass.
global_route -start_incremental
if {[info exists ::env(ECO_SCAN_ENABLE)] && $::env(ECO_SCAN_ENABLE) ne ""} {
  source $flow_dir/lce/eco_scan_enable.tcl
}
if {[info exists ::env(ECO_CLOCK_LEAF)] && $::env(ECO_CLOCK_LEAF) ne ""} {
  source $flow_dir/lce/eco_clock_leaf.tcl
}
repair_timing -setup -setup_margin 0 -repair_tns 100
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0

# Legalize with every unchanged cell locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]
      || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Drop the wires of every net whose pins changed, and of every net on a cell that is new,
# resized or moved, so that the router redoes them; every other wire stays as it is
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
set cell_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [dict get $places $name] eq [list [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  set box [$inst getBBox]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# Drop as well the wires that cross such a cell on M1 to M3, where its pins are reached
# A held wire over a new pin can leave the router a short that it cannot mend.
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set crossing 0
foreach net [$block getNets] {
  if {[llength $cell_boxes] == 0} {
    break
  }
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
      foreach box $cell_boxes {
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
puts "Rerouting $crossing nets that cross a new, resized or moved cell"

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    incr changed
  }
}
puts "The ECO added, resized or removed $changed cells"
file mkdir $build_dir/eco
file delete -force $build_dir/eco/5_eco.odb {*}[glob -nocomplain $build_dir/eco/5_eco_*]
if {$changed == 0} {
  file copy -force $build_dir/route/5_route.odb $build_dir/eco/5_eco.odb

  # Date the copy now, since the copy keeps only whole seconds of the source's time and make
  # would then take it for older than the routed database
  file mtime $build_dir/eco/5_eco.odb [clock seconds]
  record_run eco [dict merge [design_figures] $before [dict create eco_cells 0 eco_nets 0]]
  exit
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Rerouting [dict size $touched] nets"
global_route -end_incremental

# Find the access points of the new pins here
# The router keeps the design that pin_access loaded, so the routing session, which holds
# the other nets, runs in a process of its own (eco_route.tcl).
global_connect
pin_access
write_db $build_dir/eco/5_eco_pa.odb
set handle [open $build_dir/eco/5_eco_plan.txt w]
set plan [dict create eco_cells $changed eco_nets [dict size $touched]]
dict for {key value} $before {
  dict set plan before_$key $value
}
puts $handle $plan
close $handle
