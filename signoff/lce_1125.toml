# Lag correction engine release 2.0 sign-off: the 1.125 GHz grade of release 1.1's function
include = "signoff/lce_1125.limits.toml"
name = "lce-1125"
design = "grade/design.json"

# Flow results of the grade, implemented afresh from the patched RTL
[files]
synth = "build/lce_1125/synth/1_synth.v"
odb = "build/lce_1125/final/6_final.odb"
gds = "build/lce_1125/final/6_final.gds"

# Functional mode, with scan_en held low

[[mode]]
name = "func"
sdc = ["constraints/lce_1125.func.sdc"]

# Scan shift on one clock at both clock ports
# Shift runs at 100 MHz in both grades and its constraints name no core period, so the grade
# shares release 1.x's file.
[[mode]]
name = "shift"
sdc = ["constraints/lce.shift.sdc"]

# Kit SRAM macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches 16 chains after floorplanning, so the RTL only ties scan_out low"

# Lockup latches between the clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from one clock tree to the other does so through a lockup latch on the launching clock"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike, so only htrans[1] tells a transfer from IDLE and BUSY"

# Core reset pin
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage[*]_reg"]
stages = 3
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters three plain flops, because the scan flops have no reset pin"

# Reset coupling between the domains
[[crossing]]
scheme = "reset"
from = ["u_cdc_bridge.fabric_reset_launch_reg", "u_cdc_bridge.core_reset_launch_reg"]
reason = "each side of the bridge is held in reset while the other is, through a registered level and lce_sync"

# Levels and toggles through lce_sync
[[crossing]]
scheme = "synchroniser"
from = ["enable_reg", "u_cdc_bridge.busy_launch_reg", "u_cdc_bridge.request_reg", "u_cdc_bridge.acknowledge_reg", "u_cdc_bridge.u_frame_error_sync.toggle_reg", "u_cdc_bridge.u_frame_error_sync.seen_reg", "u_cdc_bridge.u_frame_done_sync.toggle_reg", "u_cdc_bridge.u_frame_done_sync.seen_reg"]
reason = "ENABLE, BUSY, the parameter request and acknowledge, and the event toggles with their returns are registered levels into two-flop lce_sync chains"

# WINDOW bus
[[crossing]]
scheme = "qualified"
from = ["first_row[*]_reg", "row_count[*]_reg"]
reason = "WINDOW changes only while ENABLE is low, and the core loads it on the rising edge of the synchronized ENABLE"

# Parameter request
[[crossing]]
scheme = "qualified"
from = ["cfg_write_reg", "cfg_word_reg", "cfg_class[*]_reg", "cfg_region[*]_reg", "cfg_wdata[*]_reg"]
reason = "the bridge holds the access from before the request until the acknowledge, and the core loads it on the synchronized request"

# Parameter response
[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.response_rdata[*]_reg", "u_cdc_bridge.response_error_reg"]
reason = "the core holds the response from before the acknowledge until the next request, and the fabric loads it on the synchronized acknowledge"

# Zero pixel count
[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.zero_hold[*]_reg"]
reason = "the hold register loads at the frame end pair and keeps its value until the next frame end, 2,048 pairs or more later, and the fabric loads it on the synchronized frame-done event, at most 18 pairs after the frame end pair plus the synchronizer"
