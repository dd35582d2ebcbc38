# Beverley-XPDR build: RTL to placed layout, checks and sign-off
SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
BUILD := build
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAMP := $(PYTHON) flow/stamp.py

include tools/tools.mk
include tools/layout.mk
-include flow/flow.mk
-include checks/checks.mk
-include tests/proofs/proofs.mk
-include flow/eco.mk
-include flow/eco3.mk

.PHONY: all synth bench model-test cases equivalence early ci signoff clean

all: layout

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_INPUTS := $(RTL) tools/synth.tcl constraints/func.sdc

synth:
	@if $(STAMP) check $(SYNTH_DIR)/inputs.sha $(SYNTH_INPUTS); then echo "synthesis: current"; else \
	  $(MAKE) --no-print-directory synth-run && $(STAMP) write $(SYNTH_DIR)/inputs.sha $(SYNTH_INPUTS); fi

# The netlist that the layout starts from
$(SYNTH_DIR)/xpdr.v: $(SYNTH_INPUTS)
	$(MAKE) --no-print-directory synth

.PHONY: synth-run
synth-run:
	rm -rf $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR))
	@grep -h -E '^area|cells' $(SYNTH_DIR)/area.rpt || true

# Model and bench
model-test:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) model/gen_cases.py

bench:
	tests/run_bench.sh

# Equivalence of the last netlist of the flow against the RTL
EQUIV_NETLIST ?= $(BUILD)/flow/placed.v
equivalence:
	$(call equivalence,$(EQUIV_NETLIST),$(BUILD)/equivalence,$(SYNTH_DIR)/stages)

# Sign-off checks of constraints and taps on the placed design
early:
	signoff run signoff/xpdr.toml --early $(BUILD)/flow/placed.def

ci:
	bash .ci/run

# The sign-off of the current release, 1.5, from a clean build: make signoff-eco3 in flow/eco3.mk. Releases
# 1.3 and 1.4 are signed off together by signoff-release14, which make signoff ran up to release 1.4's records:
# the sign-off command on each, with the standby run's two windows, the IR drop at the sparser chip feed, the
# project's own checks, the hand-off views, and release 1.4's chip_polarity run on release 1.3's RTL and on
# each wrong RTL variant, two at a time, each of which must fail. Everything runs to the end, and a target
# fails if any part failed. SIGNOFF_FLAGS passes --record or --release to the command.
SIGNOFF_FLAGS ?=
SIGNOFF_SIDE_LOG = $(BUILD)/signoff_side.log
SIGNOFF_VARIANTS_LOG = $(BUILD)/eco_variants.log

signoff: layout ir-sources
	$(MAKE) --no-print-directory signoff-eco3

.PHONY: signoff-release14
signoff-release14: layout ir-sources eco-src
	status=0; \
	mkdir -p $(BUILD)/eco; \
	$(MAKE) --no-print-directory -j 2 eco-bench-variants > $(SIGNOFF_VARIANTS_LOG) 2>&1 & \
	variants=$$!; \
	$(MAKE) --no-print-directory -j 3 power-standby power-full ir-sparse > $(SIGNOFF_SIDE_LOG) 2>&1 & \
	side=$$!; \
	signoff run signoff/xpdr.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$side || { status=1; tail -30 $(SIGNOFF_SIDE_LOG); }; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory views check-views || status=1; \
	$(MAKE) --no-print-directory ir-sparse-figure || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	wait $$variants || status=1; cat $(SIGNOFF_VARIANTS_LOG); \
	exit $$status

# Release 1.4, the metal-only ECO on the layout above: its own sign-off configuration with the standby run's
# power and the IR drop at the sparser chip feed beside it, the project's checks with the used spares and the
# masks that changed, and its hand-off views
ECO_SIDE_LOG = $(BUILD)/eco/signoff_side.log
# The view rules read the layout from VIEWS_LAYOUT alone: FLOW_BUILD set on the command line would also move
# release 1.3's stages into the ECO's folder and make them again there
ECO_VIEWS = VIEWS_LAYOUT=$(BUILD)/eco VIEWS_BUILD=$(BUILD)/eco/views VIEWS_TIMING=$(BUILD)/signoff/xpdr-eco2/timing

.PHONY: signoff-eco
signoff-eco: eco-gds eco-src
	status=0; \
	$(MAKE) --no-print-directory -j 3 power-standby power-full ir-sparse $(ECO_CHECKS) > $(ECO_SIDE_LOG) 2>&1 & \
	side=$$!; \
	signoff run signoff/xpdr_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$side || { status=1; tail -30 $(ECO_SIDE_LOG); }; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory views check-views $(ECO_VIEWS) || status=1; \
	$(MAKE) --no-print-directory ir-sparse-figure $(ECO_CHECKS) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
