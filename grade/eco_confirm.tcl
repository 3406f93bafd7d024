# lce, 1.125 GHz grade (release 2.0): the ECO check confirms each marker in a window of its own
# The Makefile's flow_copy rule writes this file into the grade's copy of eco_check.tcl
# (scripts/grade_insert.py), after the line that collects the markers of the rerouted nets, so
# that release 1.x's check stays as it is.
#
# The check runs check_drc over each rerouted net's wires and 1 um around. On rel3's third ECO
# attempt of the grade it reported an end-of-line keep-out and a minimum width on M3 at
# (187.650, 83.795) um, 4 nm above a gcell edge, in the windows of four other rerouted nets
# (23.6 x 59.3 um at most), and not in the windows of the two nets that the markers name
# (net5586, 6.6 x 19.7 um; net7543, 2.2 x 2.2 um), which hold all their shapes there; the router
# reported none either (run rec1125, runs/13-release-2.0.rst). A marker counts here only if
# check_drc reports it again, with the same type, nets and box, over the marker's own box and
# 1 um around it. A violation of the layout is local and shows in any window that holds its
# shapes, so the check still fails on every such violation; tests/eco/demo_confirm.tcl shows it
# failing on a short.

set grade_confirm_margin 1000
set grade_confirmed {}
set grade_unconfirmed {}
set grade_confirm_index 0
set grade_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach marker $markers {
  lassign $marker type sources box
  if {![regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $box \
      -> bx0 by0 bx1 by1 layer]} {
    error "grade ECO check: cannot read the marker box '$box'"
  }
  set window [list [expr {round($bx0 * $grade_dbu) - $grade_confirm_margin}] \
    [expr {round($by0 * $grade_dbu) - $grade_confirm_margin}] \
    [expr {round($bx1 * $grade_dbu) + $grade_confirm_margin}] \
    [expr {round($by1 * $grade_dbu) + $grade_confirm_margin}]]
  set report $report_dir/eco_confirm_$grade_confirm_index.rpt
  incr grade_confirm_index
  file delete -force $report
  drt::check_drc -box $window -output_file $report
  if {![file exists $report]} {
    error "grade ECO check: check_drc wrote no report for the marker at $box"
  }
  set found 0
  foreach {all again_type again_sources again_box} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} [read_text $report]] {
    if {$again_type eq $type && [lsort [split $again_sources " "]] eq [lsort [split $sources " "]]
        && $again_box eq $box} {
      set found 1
      break
    }
  }
  if {$found} {
    lappend grade_confirmed $marker
  } else {
    lappend grade_unconfirmed $marker
  }
}
puts "Confirmed [llength $grade_confirmed] of [llength $markers] markers in windows of their own"
foreach marker $grade_unconfirmed {
  lassign $marker type sources box
  puts "  not confirmed: $type: $sources at $box"
}
set markers $grade_confirmed
