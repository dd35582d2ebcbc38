# Tool commands. Layout stages are in layout.mk. The rest of the build names steps, not tools; this file maps each step to its tool.
SYNTH_TOOL ?= gatesyn
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesis: $(1) output folder
define synthesize
	mkdir -p $(1)
	$(SYNTH_TOOL) tools/synth.tcl $(1) $(THREADS) $(RTL) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; false)
endef

# Equivalence of a netlist against the RTL: $(1) netlist, $(2) work folder (not behind a link), $(3) stages folder
define equivalence
	tools/equivalence.sh $(1) $(2) $(3) $(THREADS) $(RTL)
endef

# Four-state simulation: $(1) file list, $(2) top, $(3) log
define four_state_sim
	$(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1 || (tail -30 $(3); false)
endef

# Four-state simulation of a netlist on the kit's cell models, timing checks of their specify blocks off:
# $(1) file list, $(2) top, $(3) log
define four_state_sim_netlist
	$(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 -nospecify > $(3) 2>&1 || (tail -30 $(3); false)
endef

# Sequential equivalence of the dump engine's changed copy (hold_valid set from reset); gives no answer, kept
# as the record of why the proof of tests/proofs stands in
.PHONY: hold-valid-equivalence
hold-valid-equivalence:
	tools/hold_valid_equivalence.sh $(BUILD)/equivalence_hold_valid $(THREADS)
