# Grade balance case constraints

create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_input_delay 0 -clock clk [get_ports d_in]
set_output_delay 0 -clock clk [get_ports d_out]
