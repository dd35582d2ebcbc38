# Planted faults: each brings back the failing case of a serious review finding, and the named test must catch it

# R1: registered tc_ready
[[fault]]
name = "registered_tc_ready"
patch = "tests/faults/registered_tc_ready.patch"
command = "tests/unit/run_tc_fifo.sh"
says = "0 passed, 1 failed"
release = true

# R2: root gate closed with outputs and a window read in flight
[[fault]]
name = "standby_without_drain"
patch = "tests/faults/standby_without_drain.patch"
command = "tests/unit/run_axi_regs.sh"
says = "FAIL axi_regs_tb"
release = true

# R3: a reused bank keeps an earlier period's sums
[[fault]]
name = "bank_not_cleared"
patch = "tests/faults/bank_not_cleared.patch"
command = "tests/unit/run_correlator.sh"
says = "FAIL: main run at LANES=10"
release = true

# R4: swap in the middle of a software read
[[fault]]
name = "swap_during_read"
patch = "tests/faults/swap_during_read.patch"
command = "tests/unit/run_correlator.sh"
says = "hand-off cycle"
release = true

# R5: no dump cycles at LANES = 10
[[fault]]
name = "dump_idle_cycles_only"
patch = "tests/faults/dump_idle_cycles_only.patch"
command = "tests/unit/run_correlator.sh"
says = "FAIL: main run at LANES=10"
release = true

# R6: sweep in whole LSBs per clock
[[fault]]
name = "sweep_whole_lsbs"
patch = "tests/faults/sweep_whole_lsbs.patch"
command = "tests/unit/run_carrier.sh"
says = "FAIL carrier"
release = true

# C1: chip NCO without carrier aid
[[fault]]
name = "chip_nco_unaided"
patch = "tests/faults/chip_nco_unaided.patch"
command = "tests/unit/run_ranging_code.sh"
says = "FAIL ranging_code"
release = true

# C2: sub-LSB loop corrections rounded away
[[fault]]
name = "loop_residue_dropped"
patch = "tests/faults/loop_residue_dropped.patch"
command = "tests/unit/run_carrier.sh"
says = "FAIL carrier"
release = true

# C3: AXI reset clears the flops that feed the core at once
[[fault]]
name = "axi_reset_unsynchronized"
patch = "tests/faults/axi_reset_unsynchronized.patch"
command = "tests/unit/run_axi_regs.sh"
says = "FAIL axi_regs_tb: 1 misses"
release = true

# C4: decoder output register behind the root gate
[[fault]]
name = "decoder_register_gated"
patch = "tests/faults/decoder_register_gated.patch"
command = "tests/unit/run_tc_fifo.sh"
says = "0 passed, 1 failed"
release = true

# C5: turnaround word at the wrong weight
[[fault]]
name = "turnaround_weight"
patch = "tests/faults/turnaround_weight.patch"
command = "tests/unit/run_turnaround.sh"
says = "FAIL turnaround"
release = true

# D6: correlator that takes every other sample; the bench stops it at the first bank comparison, and the
# workload run's figure reads 16 (run 16a)
[[fault]]
name = "correlator_skips_samples"
patch = "tests/faults/correlator_skips_samples.patch"
fails = "bench"
release = true

# G3: the level event ignores a word taken in the clock of the push
[[fault]]
name = "level_event_on_push"
patch = "tests/faults/level_event_on_push.patch"
fails = "bench:run/test=tc_level"
release = true

# Faults of release 1.2 that no longer apply. G1 and G2 plant their bugs in the ECO stage (flow/eco.tcl), and
# release 1.3 runs no ECO, so no check of this configuration reads that script. Their patches were removed, and
# release 1.2 (commit 4ca7b22) keeps them with its ECO configuration.
# G1 eco_repair_on_start_nets: repair free to buffer any start net
# G2 eco_first_equal_net: reused values taken from the first equal net, the root of its tree, with no tap

# I1: every clock cell sized for speed, which met the mean arrival at 11.1 mW of clock buffers
[[fault]]
name = "clock_cells_sized_for_speed"
patch = "tests/faults/clock_cells_sized_for_speed.patch"
build = "make build/flow/final.gds -o build/flow/2_floorplan.odb -o build/flow/3_pdn.odb -o build/flow/4_scan.odb -o build/flow/5_gplace.odb -o build/flow/5_spares.odb -o build/flow/6_stitch.odb -o build/flow/7_dplace.odb -o build/flow/8_place_repair.odb"
command = "make check-clock-power-own"
says = "over 7.0 mW"
release = true

# I2: the slew-sized network without the far unit gates halfway along the trunk and without inverter levels
[[fault]]
name = "clock_trunk_taps_only"
patch = "tests/faults/clock_trunk_taps_only.patch"
build = "make build/flow/final.odb -o build/flow/2_floorplan.odb -o build/flow/3_pdn.odb -o build/flow/4_scan.odb -o build/flow/5_gplace.odb -o build/flow/5_spares.odb -o build/flow/6_stitch.odb -o build/flow/7_dplace.odb -o build/flow/8_place_repair.odb"
command = "make check-clock-arrival"
says = "over 1.8 ns"
release = true
