# lce hand-off views

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/lce/setup.tcl
source $flow_dir/lib/flow.tcl

# Write one corner a session, since with several loaded the fast view takes the slow
# clock-to-output and hides hold at the top
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
load_design $build_dir/final/6_final.odb func $corner
read_spef $build_dir/final/6_final.spef

# Drive the inputs ideally, because the model would count the port driver into every arc
set_drive 0 [all_inputs]

set view_dir $build_dir/views
file mkdir $view_dir
write_timing_model -scene func_$corner -library_name lce_$corner $view_dir/lce_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/lce.lef
}
puts "Wrote the $corner views to $view_dir"
