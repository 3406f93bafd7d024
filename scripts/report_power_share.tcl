# Flavour share and power of a stage

# Read the database at the typical corner with the flow's estimates, or with a SPEF when given
set flow_dir $::env(FLOW_DIR)
source $flow_dir/lce/setup.tcl
source $flow_dir/lib/flow.tcl
if {[info exists ::env(GROUP_BUILT)] && $::env(GROUP_BUILT)} {
  set ::clock_tree_built 1
}
load_design $::env(GROUP_DB) func typical
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} elseif {[info exists ::env(GROUP_GLOBAL)] && $::env(GROUP_GLOBAL)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_case_analysis 0 [get_ports scan_en]

# Write the cell shares by flavour and the power with the timer's default activity
set figures [flavour_figures]
tee -variable power_report report_power
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_report -> internal switching leakage total]} {
  error "cannot read the power report"
}
set line [format "lvt_pct=%s rvt_pct=%s slvt_pct=%s power_mw=%.2f leakage_mw=%.3f (TT, default activity)" \
  [dict get $figures lvt_pct] [dict get $figures rvt_pct] [dict get $figures slvt_pct] \
  [expr {$total * 1e3}] [expr {$leakage * 1e3}]]
puts $line
set handle [open $::env(GROUP_OUT) a]
puts $handle "\n$line"
close $handle
