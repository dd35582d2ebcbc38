include = [
  "signoff/xpdr.limits.toml",
  "signoff/xpdr_feed_$feed.toml",
  "signoff/xpdr_window_$window.toml",
  "signoff/xpdr_decks_$decks.toml",
  "signoff/xpdr_eco3_faults.toml",
]
name = "xpdr-eco3"
design = "eco/eco3/design.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

# Release 1.5: four RTL mends (the standby exit's lock restart, the lock level's saturation, and the core
# reset's edges at the SRAM inputs and the ports) made by an ECO with new cells on release 1.4's routed
# database. The design and bench are the patched copy that make eco3-src builds, the synthesis netlist is the
# patched RTL's, and the layout is the ECO stage's.
[vars]
feed = "100um"
window = "workload"
decks = "main"
layout = "build/eco3"

# Release 1.3's power goal holds for the ECO
[[goal]]
figure = "power_mw"
max = 47.0

# The cells that the ECO stage lists as new: the patch's 519 cells, 6 more tie cells for the fanout limit of
# 8, the clock buffer of the two new registers, and 385 buffers and resized copies from the timing repair
[[goal]]
figure = "cells_added"
max = 911

# Every start cell keeps its size, and its place but for the one buffer behind a tie cell that the timing
# repair moved by one site (0.96 um)
[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[files]
synth = "build/eco3/synth/xpdr.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.4's routed layout as make rebuilds it: ports, pins, outline and the clock tree as they were
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_carrier_loop.level_negative$_DFFE_PP0P_", "u_carrier_loop.level_over$_DFFE_PP0P_", "eco3_clock_tap_0"]
reason = "the two new registers beside the lock level and the buffer that clocks them are the clock tree's new sinks and cell, on a net of lock_level's gate"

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
to = ["u_core_reset_sync.meta"]
modes = ["func"]
reason = "core_rst_n is sampled by the core's two-flop reset synchronizer, which asserts and releases the core reset at core_clk edges"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.meta", "u_axi_reset_sync.synced"]
modes = ["func"]
reason = "the AXI reset asserts asynchronously and is released through its two-flop synchronizer"
