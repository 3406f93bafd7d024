# lce placement

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/lce/setup.tcl
source $flow_dir/lib/flow.tcl
source $flow_dir/lce/scan.tcl
source $flow_dir/../scripts/report_stages.tcl

load_design $build_dir/floorplan/2_floorplan.odb
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Buffer the ports, and leave the rest of the buffering to the placer's repair
remove_buffers
buffer_ports

# Place for timing at the slow corner
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# Stitch the chains where the flops now stand
file mkdir $build_dir/place
set scan [stitch_scan_chains $build_dir/place/scan_chains.txt]

# Repair slew, capacitance and long wires, then setup
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 */$tie_low/L
repair_tie_fanout -separation 1 */$tie_high/H
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

# Report timing, stages and the picture
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/place_hold.txt
set stages [report_stages $report_dir/place_stages.txt]
save_layout_image $report_dir/place.png

# Connect the supplies of added cells
global_connect

save_stage place 3_place.odb
set figures [dict merge [design_figures] [timing_figures] $stages \
  [flavour_figures] $scan [dict create sdc_misses $sdc_misses]]
record_run place $figures
