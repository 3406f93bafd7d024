# Functional mode constraints of the 1.125 GHz grade (release 2.0)

# Create the core and fabric clocks
create_clock -name clk -period 888 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]

# Add clock uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and wires
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Hold scan_en low only where sign-off times this mode. The flow reads this
# file with scan_en free, so that one run also repairs hold on the shift paths.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Set port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Find the mean register arrivals of both clocks
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# West streams
set west_inputs [get_ports {pix_in_tdata* pix_in_tvalid pix_in_tuser pix_in_tlast st_in_tdata* st_in_tvalid st_in_tuser st_in_tlast}]
set west_outputs [get_ports {pix_in_tready st_in_tready}]
set_input_delay {*}$core -max 425 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 375 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# East streams
set east_inputs [get_ports st_out_tready]
set east_outputs [get_ports {pix_out_tdata* pix_out_tvalid pix_out_tuser pix_out_tlast st_out_tdata* st_out_tvalid st_out_tuser st_out_tlast}]
set_input_delay {*}$core -max 425 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 375 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# Scan ports on the core clock
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core -max 425 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 375 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# AHB-Lite slave, with hresetn released synchronously to hclk
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$fabric -max 1800 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1800 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# rst_n is asynchronous at the pin and reaches only the first stage of its
# synchronizer, so its path is bounded to one core period with no hold check.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Fabric to core crossings end in lce_sync first stages or in registers that
# load the held WINDOW and request data on a synchronized qualifier. Bound
# them to one core period, so that the data settles before the qualifier.
set_max_delay 888 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Core to fabric crossings end in lce_sync first stages or in registers that
# load the held response data on a synchronized acknowledge. Bound them to
# one core period for the same reason.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
