include = [
  "signoff/xpdr.limits.toml",
  "signoff/xpdr_feed_$feed.toml",
  "signoff/xpdr_window_$window.toml",
  "signoff/xpdr_decks_$decks.toml",
  "signoff/xpdr_faults.toml",
]
design = "design.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

# The chip's TopMetal2 rail pitch that feeds the IR-drop analysis, the bench window that gives power, the
# DRC decks, and the layout's build folder
[vars]
feed = "100um"
window = "workload"
decks = "main"
layout = "build/flow"

# Release 1.3 cuts the workload window's power at the typical corner to 47.0 mW from release 1.2's 49.30 mW
[[goal]]
figure = "power_mw"
max = 47.0

[files]
synth = "build/synth/xpdr.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Ports that the specification gives no budget: the test ports in functional mode, the clock, reset and
# test inputs' drivers, and every port in shift mode. Their budgets are the constraints' own.
[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot*", "s_axi_arprot*"]
reason = "the register port grants every access whatever its protection attributes"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within it selects nothing"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.synced"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.meta", "u_axi_reset_sync.synced"]
modes = ["func"]
reason = "the AXI reset asserts asynchronously and is released through its two-flop synchronizer"

