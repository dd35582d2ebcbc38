# Planted faults of the metal-only ECO: each brings back the failing case of a serious finding of the ECO plan's
# review, and the named check must catch it. They run the ECO's stages again on release 1.3's database and the
# mapped patch, which the copy takes from the build.

# K1: every touched net loses its whole wire and is routed again with Metal5 open to the router
[[fault]]
name = "eco_touched_net_rerouted"
patch = "tests/faults/eco_touched_net_rerouted.patch"
build = "make build/eco/final.gds -o build/flow/final.odb -o build/eco/patch/mapped.tcl -o build/eco/patch/patch.json"
needs = ["build/flow/final.odb", "build/flow/final.def", "build/flow/final.v", "build/flow/final.gds", "build/flow/scan_chains.txt", "build/eco/patch/mapped.tcl", "build/eco/patch/patch.json", "build/eco/synth/xpdr.v"]
fails = "frozen"
release = true

# K2: the used spare flop wired into the function but left off its scan chain
[[fault]]
name = "eco_flop_off_chain"
patch = "tests/faults/eco_flop_off_chain.patch"
build = "make build/eco/final.odb -o build/flow/final.odb -o build/eco/patch/mapped.tcl -o build/eco/patch/patch.json"
needs = ["build/flow/final.odb", "build/flow/final.v", "build/flow/scan_chains.txt", "build/eco/patch/mapped.tcl", "build/eco/patch/patch.json"]
command = "make eco-check-scan-shift"
says = "scan_shift: FAIL"
release = true

# L1: the RTL patch without the inversion at the port's register, so only the register and its read-back
# change; the chip polarity run must catch it
[[fault]]
name = "eco_polarity_ignored"
patch = "tests/faults/eco_polarity_ignored.patch"
build = "make eco-src"
fails = "bench:run/test=chip_polarity"
release = true
