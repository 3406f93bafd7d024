# Shift case constraints with scan_en held high

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en high, as the block's own shift constraints do
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock scan_clk -max 2000 [all_inputs -no_clocks]
# The minimum input delay stands for the early clock arrival at the flops, which the hand-off
# files add to each port delay
set_input_delay -clock scan_clk -min 60 [all_inputs -no_clocks]
set_output_delay -clock scan_clk -max 2000 [all_outputs]
set_output_delay -clock scan_clk -min 0 [all_outputs]

# Propagate the clock, as the hand-off files do
set_propagated_clock [all_clocks]
