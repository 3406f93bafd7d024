# lce routing

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/lce/setup.tcl
source $flow_dir/lib/flow.tcl
source $flow_dir/../scripts/report_stages.tcl

set ::clock_tree_built 1
load_design $build_dir/cts/4_cts.odb func
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Leave room on the lower layers, which the cell pins crowd
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# Route globally
pin_access
tee -variable route_log [list global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $report_dir/congestion.rpt]
set overflow 0
foreach {line value} [regexp -all -inline -line {^Total\s+.*\s(\d+)\s*$} $route_log] {
  set overflow $value
}
if {$overflow > 0} {
  save_stage route 5_global.odb
  error "global routing left $overflow overflows"
}

# Repair on the routed estimates, legalize, and route the nets that moved
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/grt_setup.txt
set global_figures [timing_figures]
set stages [report_stages $report_dir/grt_stages.txt]
save_stage route 5_1_global.odb

# Route in detail
set drc_file $report_dir/route_drc.rpt
detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]

# Connect the supplies of added cells
global_connect

save_stage route 5_route.odb
set figures [dict merge [design_figures] $global_figures $stages]
dict set figures overflow $overflow
dict set figures drc $violations
record_run route $figures
