# Planted faults of release 1.5: each brings back one of the four defects in the RTL patch, and the run of the
# patched testbench that tests that defect must catch it

# The standby exit's lock restart lasts one gated edge, which the carrier loop misses while rx_clk is stopped
[[fault]]
name = "eco3_restart_pulse"
patch = "tests/faults/eco3_restart_pulse.patch"
build = "make eco3-src"
fails = "bench:run/test=lock"
release = true

# The lock level of a shortened window wraps to 16 bits
[[fault]]
name = "eco3_level_wraps"
patch = "tests/faults/eco3_level_wraps.patch"
build = "make eco3-src"
fails = "bench:run/test=lock"
release = true

# The core reset asserts asynchronously, so the SRAM inputs clear between clock edges
[[fault]]
name = "eco3_reset_async"
patch = "tests/faults/eco3_reset_async.patch"
build = "make eco3-src"
fails = "bench:run/test=reset_core"
release = true

# mod_valid clears asynchronously from the core reset, not at the clock edge after it
[[fault]]
name = "eco3_ports_async"
patch = "tests/faults/eco3_ports_async.patch"
build = "make eco3-src"
fails = "bench:run/test=reset_core"
release = true
