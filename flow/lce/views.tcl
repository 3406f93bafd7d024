# lce Liberty view

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/lce/setup.tcl

# Pick the corner and the folders
set corner $::env(VIEW_CORNER)
set tags [dict create slow ss fast ff]
if {![dict exists $tags $corner]} {
  error "VIEW_CORNER must be slow or fast, not $corner"
}
set tag [dict get $tags $corner]
set build_dir $::env(BUILD_DIR)
set final_dir $build_dir/final
set handoff_dir $build_dir/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff_dir $::env(HANDOFF_DIR)
}
set work_dir $build_dir/handoff_work
if {[info exists ::env(HANDOFF_WORK)]} {
  set work_dir $::env(HANDOFF_WORK)
}
file mkdir $handoff_dir $work_dir
set_thread_count $threads

# Read one corner alone, since with several loaded the fast view takes the slow
# clock-to-output and hides hold at the top
suppress_message STA 1212
foreach library [dict get $corner_libraries $corner] {
  read_liberty $library
}
read_db $final_dir/6_final.odb
puts "Reading $final_dir/6_final.spef"
read_spef $final_dir/6_final.spef

# Read the functional constraints without their port driver and load
# set_drive does not replace a driving cell, and the model would count the BUFx4 on
# the clock port into every arc, so that line is left out and the drive set ideal.
# write_timing_model does not set the output load aside either, so it goes too.
set sdc_file $::env(SDC_FUNC)
set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
set kept {}
set dropped {}
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*(set_driving_cell|set_load)\M} $line -> command]} {
    lappend dropped $command
    continue
  }
  lappend kept $line
}
if {[lsort $dropped] ne {set_driving_cell set_load}} {
  error "expected one set_driving_cell and one set_load line in $sdc_file, found $dropped"
}
set model_sdc $work_dir/lce_model_$tag.sdc
set handle [open $model_sdc w]
puts $handle [join $kept \n]
close $handle
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]

# Check that no port keeps a driving cell
set written_sdc $work_dir/lce_model_${tag}_written.sdc
write_sdc -no_timestamp $written_sdc
set handle [open $written_sdc]
set written [read $handle]
close $handle
set cells [regexp -all -line {^set_driving_cell} $written]
set drives [regexp -all -line {^set_drive -(rise|fall) 0\.0+ } $written]
set inputs [llength [get_ports -quiet [all_inputs]]]
puts "Port drive: $cells driving cells, $drives ideal drives for $inputs inputs"
if {$cells > 0 || $drives != 2 * $inputs} {
  error "the inputs are not driven ideally, see $written_sdc"
}

# Write the model
set raw_lib $work_dir/lce_${tag}_raw.lib
write_timing_model -library_name lce_$tag -cell_name $design $raw_lib
puts "Wrote $raw_lib"

# Find the ports whose paths pass through an SRAM
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set macro_inputs {}
set macro_outputs {}
foreach pin [get_pins -of_objects $macros] {
  set direction [get_property $pin direction]
  if {$direction eq "input" && ![get_property $pin is_clock]} {
    lappend macro_inputs $pin
  } elseif {$direction eq "output"} {
    lappend macro_outputs $pin
  }
}
set ports_to_macros {}
foreach object [get_fanin -to $macro_inputs -startpoints_only -flat] {
  set name [get_full_name $object]
  if {[get_ports -quiet $name] ne "" && ![string match */* $name]} {
    lappend ports_to_macros $name
  }
}
set ports_from_macros {}
foreach object [get_fanout -from $macro_outputs -endpoints_only -flat] {
  set name [get_full_name $object]
  if {[get_ports -quiet $name] ne "" && ![string match */* $name]} {
    lappend ports_from_macros $name
  }
}
puts "[llength $macros] SRAMs, [llength $ports_to_macros] input ports reach them,\
  [llength $ports_from_macros] output ports are reached from them"

# Find the clock pins at each end of the insertion delay
tee -variable latency_report {report_clock_latency -digits 2}
set insertion_notes {}
set lines [split $latency_report \n]
foreach clock {clk hclk} {
  set first [lsearch -exact $lines "Clock $clock"]
  set ends [regexp -all -inline {network latency (\S+)} [join [lrange $lines $first [expr {$first + 6}]] \n]]
  if {$first < 0 || [llength $ends] != 4} {
    error "cannot read the insertion delay of $clock"
  }
  foreach {end pin} [list shortest [lindex $ends 1] longest [lindex $ends 3]] {
    set master [get_property [get_cells -of_objects [get_pins [string map {[ \\[ ] \\]} $pin]]] ref_name]
    if {[string match fakeram* $master]} {
      lappend insertion_notes "The $end $clock insertion delay ends at the SRAM clock pin $pin."
    }
  }
}

# Replace the supply ports with pg_pin groups and add the notes
set handle [open $raw_lib]
set lib_text [read $handle]
close $handle
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)} $lib_text -> voltage]} {
  error "no nom_voltage in $raw_lib"
}
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : \[a-z\]+;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set replacement "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1}"
  if {[regsub $pattern $lib_text $replacement lib_text] != 1} {
    error "no plain $name pin in $raw_lib"
  }
}
set voltage_map "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
regsub {\n(\s*nom_voltage\s*:[^\n]*\n)} $lib_text "\n\\1$voltage_map" lib_text
set through [expr {[llength $ports_to_macros] + [llength $ports_from_macros]}]
set sram_lines [list [expr {$through == 0
  ? "  No setup, hold or clock-to-output arc has a path through an SRAM macro."
  : "  These ports have paths through an SRAM macro: [lsort [concat $ports_to_macros $ports_from_macros]]."}]]
foreach note $insertion_notes {
  lappend sram_lines "  $note"
}
set header [join [concat [list "/*" \
  "  lce interface timing model at [string toupper $tag], functional mode." \
  "  Generated by flow/lce/views.tcl from the final database and its extracted parasitics." \
  "  Arcs are measured with ideal input drive and no output load, and without OCV or SRAM" \
  "  derates, which write_timing_model sets aside. Apply your own at the top level." \
  "  At its own pin capacitance, which is the block's wire, an output table gives the flat delay." \
  "  SRAMs: the fakeram views have a typical corner only, used at every corner."] \
  $sram_lines [list "*/" ""]] \n]
set lib_file $handoff_dir/lce_$tag.lib
set handle [open $lib_file w]
puts -nonewline $handle $header$lib_text
close $handle
puts "Wrote $lib_file"
