# lce ECO: hold and restore the wires that the ECO's routing must not touch
# Sourced by eco_route.tcl and by the guards' demonstration (tests/eco/demo_guards.tcl).

# Hold every net that keeps its wires by making it special, with its wires as special wiring
# The router never rips up a special net, sees its special wiring as fixed shapes and routes
# only the regular nets, here those whose wires the ECO dropped. Left regular, untouched nets
# are ripped up near any violation and can stop the router on a pin (DRT-1231), and the
# clock nets' wires read as spacing violations against the rails under their non-default
# rule. The router reads no regular wire of a special net and destroys every regular wire
# that it did not write, so each held wire is detached while the router runs and attached
# again after; held nets also drop their route guides, which the router would take for
# unconnected.
proc eco_hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] STRIPE
      }
    }
  }
  $wire detach
  return $wire
}

# Hold a net: make it and its pins special, drop its guides and detach its wire
# Returns the entry that eco_restore_net takes.
proc eco_hold_net {net} {
  set wire [$net getWire]
  set count [$wire count]
  set length [$wire length]
  set special_iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isSpecial]} {
      lappend special_iterms $iterm
    }
    $iterm setSpecial
  }
  $net setSpecial
  $net clearGuides
  return [list $net [eco_hold_wire $net] $count $length $special_iterms]
}

# Put a held net's wire back and check that it is as it was
proc eco_restore_net {entry} {
  lassign $entry net wire count length special_iterms
  if {[$net getWire] ne "NULL"} {
    error "the router wrote a wire on held net [$net getName]"
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $wire attach $net
  $net clearSpecial
  foreach iterm [$net getITerms] {
    if {$iterm ni $special_iterms} {
      $iterm clearSpecial
    }
  }
  set wire [$net getWire]
  if {[$wire count] != $count || [$wire length] != $length} {
    error "held net [$net getName] came back with other wires"
  }
}

# Fail on any net of the list that has no wire
proc eco_check_routed {nets} {
  set unrouted {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    error "the ECO left [llength $unrouted] nets unrouted: [lrange $unrouted 0 9]"
  }
}
