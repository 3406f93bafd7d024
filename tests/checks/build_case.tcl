# Placed case database

set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(CASE_NETLIST)
set top $::env(CASE_TOP)
set odb_file $::env(CASE_ODB)
set spef_file $::env(CASE_SPEF)

# Read the cells and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_verilog $netlist
link_design $top

# Place every cell in one row, left to right
initialize_floorplan -site asap7sc7p5t -die_area {0 0 40 10} -core_area {1 1 39 9}
set block [ord::get_db_block]
set row [lindex [$block getRows] 0]
set x [lindex [$row getOrigin] 0]
set y [lindex [$row getOrigin] 1]
foreach inst [$block getInsts] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
write_db $odb_file
puts "Wrote $odb_file with [llength [$block getInsts]] placed cells"

# Give every net 1 fF at its driver and 1 ohm to each load
# The case has no routing to extract, and the checks only need each net annotated.
set handle [open $spef_file w]
puts $handle "*SPEF \"IEEE 1481-1998\""
puts $handle "*DESIGN \"$top\""
foreach line {
  {*DATE ""} {*VENDOR ""} {*PROGRAM ""} {*VERSION ""} {*DESIGN_FLOW ""}
  {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER [ ]}
  {*T_UNIT 1 PS} {*C_UNIT 1 FF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY}
} {
  puts $handle $line
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  set loads {}
  set connections {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
      lappend connections "*P $driver I"
    } else {
      lappend loads [$bterm getName]
      lappend connections "*P [$bterm getName] O"
    }
  }
  foreach iterm [$net getITerms] {
    set node [[$iterm getInst] getName]:[[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver $node
      lappend connections "*I $node O"
    } else {
      lappend loads $node
      lappend connections "*I $node I"
    }
  }
  if {$driver eq ""} {
    continue
  }
  puts $handle "\n*D_NET [$net getName] 1.0\n*CONN"
  puts $handle [join $connections \n]
  puts $handle "*CAP\n1 $driver 1.0\n*RES"
  set index 0
  foreach load $loads {
    puts $handle "[incr index] $driver $load 1.0"
  }
  puts $handle "*END"
}
close $handle
puts "Wrote $spef_file"
