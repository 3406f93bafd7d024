# Worst setup paths by group

# Path groups of the closure plan, each a list of from, through and to filters
proc path_groups {} {
  set srams [get_cells -filter "ref_name =~ fakeram*"]
  set lanes [get_cells {g_lane*_reg}]
  set broadcast [get_cells {u_param_fetch.class_memory*u_macro}]
  return [list \
    "st_in ports"        [list -from [get_ports st_in_*]] \
    "pix_in ports"       [list -from [get_ports pix_in_*]] \
    "st_out_tready"      [list -from [get_ports st_out_tready]] \
    "outputs"            [list -to [get_ports {pix_out_* st_out_tdata* st_out_tvalid st_out_tuser st_out_tlast pix_in_tready st_in_tready}]] \
    "parameter broadcast" [list -from $broadcast -to [get_pins {g_lane*_reg/D}]] \
    "lane stages"        [list -from $lanes -to $lanes] \
    "SRAM read"          [list -from $srams] \
    "SRAM write"         [list -to $srams] \
    "write-back"         [list -to [get_cells {u_writeback*_reg}]] \
    "aligner"            [list -to [get_cells {u_aligner*_reg}]] \
    "fabric"             [list -from [get_clocks hclk] -to [get_clocks hclk]] \
    "all"                {}]
}

# Write the worst path of each group with its start, end and logic depth
proc report_path_groups {file} {
  set handle [open $file w]
  puts $handle [format "%-20s %10s %6s  %-50s %s" group "slack ps" cells startpoint endpoint]
  set figures [dict create]
  foreach {group filters} [path_groups] {
    set paths [find_timing_paths {*}$filters -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts $handle [format "%-20s %10s" $group "no path"]
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e12}]
    set cells 0
    set points [$path path]
    foreach pin [$points pins] {
      if {[get_property $pin direction] eq "output" && [get_property $pin is_port] == 0} {
        incr cells
      }
    }
    puts $handle [format "%-20s %10.1f %6d  %-50s %s" $group $slack $cells \
      [get_full_name [[$points start_path] pin]] [get_full_name [$path pin]]]
    dict set figures $group $slack
  }
  close $handle
  puts "Path groups reported in $file"
  return $figures
}

# Run alone on a database, with extracted parasitics of the slow corner when a SPEF is given
if {[info exists ::env(GROUP_DB)]} {
  set flow_dir $::env(FLOW_DIR)
  source $flow_dir/lce/setup.tcl
  source $flow_dir/lib/flow.tcl
  if {[info exists ::env(GROUP_BUILT)] && $::env(GROUP_BUILT)} {
    set ::clock_tree_built 1
  }
  load_design $::env(GROUP_DB) func slow
  if {[info exists ::env(GROUP_SPEF)] && $::env(GROUP_SPEF) ne ""} {
    read_spef $::env(GROUP_SPEF)
  } elseif {[info exists ::env(GROUP_GLOBAL)] && $::env(GROUP_GLOBAL)} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }

  # Hold scan_en low, as sign-off's functional mode does
  set_case_analysis 0 [get_ports scan_en]
  report_path_groups $::env(GROUP_OUT)
}
