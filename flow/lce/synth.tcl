# lce synthesis

yosys -import
source [file join [file dirname [info script]] setup.tcl]

set netlist $::env(NETLIST)
set report_dir $::env(REPORT_DIR)
set slow_libraries [dict get $corner_libraries slow]

# Read cells and macros as black boxes
foreach library $slow_libraries {
  read_liberty -overwrite -setattr liberty_cell -lib $library
}

# Read the RTL
read_slang -D SYNTHESIS --top $design --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Elaborate and flatten
synth -top $design -run :coarse
yosys proc
flatten

# Mark flops behind keep wires
# The RTL copies some registers on purpose, and opt_merge would fold them back.
setattr -set keep 1 w:* a:keep %i %ci1 t:\$dff t:\$sdff t:\$dffe t:\$sdffe t:\$sdffce %u %u %u %u %i
tee -o $report_dir/synth_keep.txt select -count a:keep t:\$*dff* %i

# Map arithmetic to parallel-prefix adders without ABC's generic pass
# The kit's full and half adders give ripple chains that miss the clock.
synth -top $design -flatten -run coarse: -noabc -extra-map +/choices/kogge-stone.v

# Drop what gate mapping cannot take
chformal -remove
delete t:\$print
opt -purge

# Name flops after the register bits they hold
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map flops to the first flavour
set sequential [lsearch -inline $slow_libraries *SEQ_${first_flavour}VT*]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $sequential {*}$dont_use_args

# Map logic for delay at the slow corner
# SLVT stays out of mapping because ABC sees equal areas and would take it everywhere.
setundef -zero
set library_args {}
foreach library $slow_libraries {
  if {![string match *_SLVT_* $library]} {
    lappend library_args -liberty $library
  }
}
set constraint_file $report_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$first_flavour"
puts $handle "set_load 3.9"
close $handle
abc -D $clock_period -constr $constraint_file {*}$library_args {*}$dont_use_args \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high H -locell $tie_low L
insbuf -buf BUFx2_ASAP7_75t_$first_flavour A Y

# Report and check
tee -o $report_dir/synth_check.txt check -assert -mapped
set stat_args {}
foreach library $slow_libraries {
  lappend stat_args -liberty $library
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $netlist

# Record cells and area
set handle [open $report_dir/synth_stat.txt]
set stat [read $handle]
close $handle
regexp {(\d+)\s+\S+\s+cells\n} $stat -> cells
regexp {Chip area for module '[^']*': ([0-9.]+)} $stat -> area
set flop_count 0
foreach line [split $stat \n] {
  if {[regexp {^\s*(\d+)\s+\S+\s+DFFHQN} $line -> count]} {
    incr flop_count $count
  }
}
set line [format "stage=synth cells=%d area_um2=%.0f flops=%d" $cells $area $flop_count]
puts $line
file mkdir [file dirname $::env(RUN_RECORD)]
set handle [open $::env(RUN_RECORD) a]
puts $handle "[clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $::env(RUN_NAME) $line"
close $handle
