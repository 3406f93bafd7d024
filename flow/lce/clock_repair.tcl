# lce repair after the clock tree

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/lce/setup.tcl
source $flow_dir/lib/flow.tcl
source $flow_dir/../scripts/report_stages.tcl

# Repair one mode: shift hold first, then functional setup and hold
set mode $::env(REPAIR_MODE)
set ::clock_tree_built 1
if {$mode eq "shift"} {
  load_design $build_dir/cts/4_1_tree.odb shift
} else {
  load_design $build_dir/cts/4_2_shift.odb func
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_${mode}_skew.txt

# Repair setup, then hold with a margin
# Shift paths have a 10 ns period, so only their hold needs work.
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/cts_${mode}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/cts_${mode}_hold.txt
global_connect
if {$mode eq "shift"} {
  save_stage cts 4_2_shift.odb
  record_run cts_shift [dict merge [design_figures] [timing_figures]]
} else {
  set stages [report_stages $report_dir/cts_stages.txt]
  save_stage cts 4_cts.odb
  record_run cts [dict merge [design_figures] [timing_figures] $stages [flavour_figures]]
}
