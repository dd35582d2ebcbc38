include = [
  "signoff/xpdr.limits.toml",
  "signoff/xpdr_feed_$feed.toml",
  "signoff/xpdr_window_$window.toml",
  "signoff/xpdr_decks_$decks.toml",
  "signoff/xpdr_eco2_faults.toml",
]
name = "xpdr-eco2"
design = "eco/design.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

# Release 1.4: the ranging chip's polarity, wired by a metal-only ECO onto the spare cells of release 1.3's
# routed database. The design and bench are the patched copy that make eco-src builds, the synthesis netlist is
# the patched RTL's, and the layout is the metal-only stage's.
[vars]
feed = "100um"
window = "workload"
decks = "main"
layout = "build/eco"

# Release 1.3's power goal holds for the ECO
[[goal]]
figure = "power_mw"
max = 47.0

# A metal-only change adds no cell
[[goal]]
figure = "cells_added"
max = 0

# Rerouted nets, derived in the specification's ECO plan: the 12 used cells' 24 input nets and 12 output nets,
# the five tie nets of each of the seven islands in use, and the three data nets that the changed registers leave
[[goal]]
figure = "nets_rerouted"
max = 74

[files]
synth = "build/eco/synth/xpdr.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.3's routed layout as make rebuilds it: the same cells in the same places, fill included, and
# Metal5, Via4, TopVia1 and TopMetal1 as they were
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1"]
except = ["spare_53_flop0"]
reason = "the used spare flop, the CHIP_INVERT register, is the one new sink of the clock tree, on a leaf of the ranging page's subtree"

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
