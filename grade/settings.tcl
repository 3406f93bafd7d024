# lce, 1.125 GHz grade (release 2.0): settings that follow release 1.x's setup.tcl
# The grade's flow runs a copy of release 1.x's stage scripts whose setup.tcl ends in this file,
# so release 1.x's stage inputs stay as they are.

# Core clock period in ps, 1.125 GHz truncated to the ps
set clock_period 888

# The grade is a hard macro with 10 ps of hold at the fast corner in both modes, so the ECO
# stage repairs to 12 ps on its own extraction, as release 1.1's did
set eco_hold_margin 12
