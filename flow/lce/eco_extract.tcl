# lce extraction for the ECO

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/lce/setup.tcl
source $flow_dir/lib/flow.tcl

# Extract the routed database in a session of its own
# extract_parasitics drops the router's patches from the loaded database, so the repair
# session reads the database untouched and takes the parasitics from this file.
set ::clock_tree_built 1
load_design $build_dir/route/5_route.odb func
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build_dir/eco
write_spef $build_dir/eco/5_route.spef
puts "Wrote $build_dir/eco/5_route.spef"
