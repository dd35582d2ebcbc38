# Planted faults of the ECO: each brings back the failing case of a serious finding of the ECO plan's review,
# and the named check must catch it. The layout faults run the ECO stage again on release 1.1's database.
# Release 1.1's faults plant their bugs in the frozen RTL, which this configuration's bench does not read (it
# reads the patched copy), so they stay in release 1.1's configuration.

# G1: repair free to buffer any start net
[[fault]]
name = "eco_repair_on_start_nets"
patch = "tests/faults/eco_repair_on_start_nets.patch"
build = "make build/eco/final.odb -o build/flow/final.odb -o build/eco/patch/patch.tcl"
needs = ["build/flow/final.odb", "build/flow/final.v", "build/flow/scan_chains.txt", "build/eco/patch/patch.tcl"]
command = "make check-eco-scope"
says = "moved off its net"
release = true

# G2: reused values taken from the first equal net, the root of its tree, with no tap
[[fault]]
name = "eco_first_equal_net"
patch = "tests/faults/eco_first_equal_net.patch"
build = "make build/eco/final.odb build/eco/final.gds -o build/flow/final.odb -o build/eco/patch/patch.tcl"
needs = ["build/flow/final.odb", "build/flow/final.v", "build/flow/scan_chains.txt", "build/eco/patch/patch.tcl"]
fails = "electrical"
release = true

# G3: the level event ignores a word taken in the clock of the push
[[fault]]
name = "eco_level_event_on_push"
patch = "tests/faults/eco_level_event_on_push.patch"
build = "make eco-src"
fails = "bench"
release = true
