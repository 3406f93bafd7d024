# lce implementation settings

set design lce
set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
set lef_dir $platform/lef

# Threads
set threads 8
if {[info exists ::env(NUM_THREADS)]} {
  set threads $::env(NUM_THREADS)
}

# Core clock period in ps
set clock_period 941

# Threshold flavours, the first gives flops and clock buffers
set flavours {L R SL}

# Macros
set macro_masters {fakeram_256x64 fakeram7_256x32}

# Liberty by corner
set corner_libraries [dict create]
foreach {corner tag} {slow SS fast FF typical TT} {
  set files {}
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $library_dir/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_2*.lib.gz]
    }
    lappend files $library_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    lappend files $library_dir/$macro.lib
  }
  dict set corner_libraries $corner $files
}

# The kit ships the RVT SIMPLE fast library twice, under two dates
dict set corner_libraries fast [lsearch -all -inline -not [dict get $corner_libraries fast] *_250407.lib.gz]

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend cell_lefs $lef_dir/$macro.lef
}
set cell_gds {}
foreach flavour $flavours {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, the others are negative-edge, asynchronous or scan cells.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*
}

# Cells of the first flavour
set first_flavour [lindex $flavours 0]
set tie_high TIEHIx1_ASAP7_75t_$first_flavour
set tie_low TIELOx1_ASAP7_75t_$first_flavour
set tap_cell TAPCELL_ASAP7_75t_$first_flavour
set lockup_cell DLLx1_ASAP7_75t_$first_flavour
set port_buffer_cell BUFx2_ASAP7_75t_$first_flavour
set fill_cells {}
foreach flavour $flavours {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_$flavour
  }
}

# Floorplan
# The outline is that of the RTL freeze: a 2.5:1 core at 54% starting utilization of the
# scan netlist, four rows inside the die. It stays fixed so that synthesis changes do not
# move it.
set die_size {267.786 108.270}
set core_box {1.080 1.080 266.706 107.190}
set macro_channel 7.0
set macro_gap 1.0
set lane_zone_width 70.0

# Timing margins in ps
# The setup margin lifts every lane stage to one floor, which keeps the stages' worst
# slacks within the balance limit (the divide stages otherwise sit 100 ps below the rest).
set setup_margin 60

# Routing took about 8 ps of hold from the SRAM data pins at FF, so repair keeps 15 ps
set hold_margin 15

# An ECO repairs only what extraction shows, with a small hold margin
set eco_hold_margin 2
set macro_derate 0.10
set cell_derate 0.05

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5

# Scan
set scan_chains 16
set scan_enable_port scan_en
set scan_in_pattern scan_in
set scan_out_pattern scan_out
set core_clock clk

# Lane register stages
# Registers of lane stage N carry a "stageN_" prefix and the lane outputs are stage 12.
# The head (stage 0) only captures, so the balance covers stages 1 to 12.
set stage_pattern {u_lane\..*\mstage([0-9]+)_}
set stage_output_pattern {u_lane\.out_}
set last_stage 12
set lane_pattern {u_lane\.}

# Synchronizer first stages, kept off scan chain ends
set synchronizer_first_stage {*sync*stage\[0\]_reg}

# Macro groups by instance name
set pixel_buffer_macros *u_pixel_buffer*
set parameter_macros *u_param_fetch*
set writeback_macros *u_writeback*
