# lce finishing

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/lce/setup.tcl
source $flow_dir/lib/flow.tcl
source $flow_dir/../scripts/report_stages.tcl
source $flow_dir/../scripts/report_fanout.tcl

set ::clock_tree_built 1
load_design $build_dir/eco/5_eco.odb func

# Fill every row and connect the new cells
filler_placement $fill_cells
global_connect
check_placement
set final_dir $build_dir/final

# Write the hand-off views before extraction
# extract_parasitics drops the router's patches, which the database and the GDS must keep.
file mkdir $final_dir
write_db $final_dir/6_final.odb
write_def $final_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final_dir/6_final.v
write_sdc $final_dir/6_final.sdc
set gds_script $flow_dir/lce/gds.py
exec klayout -zz -r $gds_script \
  -rd def_file=$final_dir/6_final.def -rd out=$final_dir/6_final.gds \
  -rd tech=$platform/KLayout/asap7.lyt -rd lefs=[join [concat $tech_lef $cell_lefs] ,] \
  -rd gds=[join $cell_gds ,] -rd top=$design >@ stdout 2>@ stderr

# Extract and time both corners
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/6_final.spef

# Read the extraction into each scene, since one read leaves the fast scene's hold off
foreach scene [get_scenes] {
  read_spef -corner $scene $final_dir/6_final.spef
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/final_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/final_hold.txt
report_clock_skew > $report_dir/final_skew.txt
set stages [report_stages $report_dir/final_stages.txt]
set fanout [report_fanout $report_dir/final_fanout.txt]

# Check the grid and estimate its static drop from the timer's power
set ir_figures [dict create]
foreach net {VDD VSS} {
  check_power_grid -net $net
  tee -variable ir_log [list analyze_power_grid -net $net -corner func_slow \
    -voltage_file $report_dir/final_ir_$net.csv]
  if {[regexp {Percentage drop\s*:\s*([0-9.]+)} $ir_log -> drop]} {
    dict set ir_figures ir_[string tolower $net]_pct $drop
  }
}

save_layout_image $report_dir/final.png

set figures [dict merge [design_figures] [timing_figures] $stages $fanout [flavour_figures] \
  $ir_figures]
record_run final $figures
