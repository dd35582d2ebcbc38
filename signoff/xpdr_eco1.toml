include = [
  "signoff/xpdr.limits.toml",
  "signoff/xpdr_feed_$feed.toml",
  "signoff/xpdr_window_$window.toml",
  "signoff/xpdr_decks_$decks.toml",
  "signoff/xpdr_eco1_faults.toml",
  "signoff/xpdr_eco1_frozen.toml",
]
name = "xpdr-eco1"
design = "eco/design.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

# Release 1.2: the level interrupt added by ECO to release 1.1's routed database. The design and bench are
# the patched copy that make eco-src builds, the synthesis netlist is the patched RTL's, and the layout is the
# ECO stage's with the flow's routing and finishing stages after it.
[vars]
feed = "100um"
window = "workload"
decks = "main"
layout = "build/eco"

# The power goal of release 1.1 holds for the ECO
[[goal]]
figure = "power_mw"
max = 52.0

# Added cells: the patched cones' 176 cells (160 logic cells and 16 registers), at most one tap buffer for each
# of the 192 routed nets that they reuse, and repair buffers on the new nets up to a quarter of the cones' cells
[[goal]]
figure = "cells_added"
max = 412

[files]
synth = "build/eco/synth/xpdr.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.1's routed layout as make rebuilds it. Only new cells are placed, every start cell keeps its place,
# and the clock tree keeps every cell; the patch's dead cells are removed and the new registers are new sinks.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the cells that the patch leaves without a load are removed, and the 16 new registers hang on existing clock leaves"

# The list of exceptions is written by the ECO stage and committed; it must equal the one just built
[[rebuilt]]
committed = "signoff/xpdr_eco1_frozen.toml"
built = "build/eco/xpdr_eco1_frozen.toml"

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

