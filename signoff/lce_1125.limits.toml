# Lag correction engine, 1.125 GHz grade: sign-off limits of the specification
kind = "block"
kit = "asap7"

# Same function and outline as release 1.1; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 3.0

# SRAM power at full rate of the 1.125 GHz clock, for the drop analysis
[power]
macro_mw = { fakeram_256x64 = 4.24, fakeram7_256x32 = 2.65 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.888

# Core clock, 1.125 GHz truncated to the ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

# Fabric clock, AHB-Lite only
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# Scan shift clock on both clock ports
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# West streams: link receiver and memory fabric read
[[timing.port]]
name = ["pix_in_*", "st_in_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.375]

# East streams: image chain and memory fabric write
[[timing.port]]
name = ["pix_out_*", "st_out_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.375]

# AHB-Lite on the fabric clock
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.375]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# One pair a cycle at the core clock, less start-up
[[goal]]
figure = "throughput_gpix_s"
value = "bench_pixels * 1.125 / bench_cycles"
min = 2.2

# Outline of release 1.1: 2.5:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 28900
max = 29100

# Hold margin of a hard macro, since flat timing at the chip reads internal hold a few ps worse
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
