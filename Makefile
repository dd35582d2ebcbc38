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

# The whole sign-off of both releases, each from a clean build: release 1.1's layout and release 1.2's ECO on
# it. For each: the sign-off command; beside it, the power of the standby run's two windows and the IR drop at
# the sparser chip feed; then the project's own checks on the routed netlist and the hand-off views against
# the sign-off's port slack. Everything runs to the end, and the target fails if any part failed.
# SIGNOFF_FLAGS passes --record or --release to the command for release 1.1, ECO_SIGNOFF_FLAGS for 1.2.
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?=
RELEASE_11 = SIGNOFF_CONFIG=signoff/xpdr.toml SIGNOFF_LAYOUT=build/flow/final.def SIDE_PREFIX=build/signoff_ \
  VIEWS_LAYOUT=build/flow VIEWS_BUILD=build/views_1.1 VIEWS_TIMING=build/signoff/xpdr/timing
RELEASE_12 = SIGNOFF_CONFIG=signoff/xpdr_eco1.toml SIGNOFF_LAYOUT=build/eco/final.def SIDE_PREFIX=build/signoff_eco_ \
  ROUTED_NETLIST=build/eco/final.v SCAN_CHAINS=build/eco/scan_chains.txt CHECKS_DESIGN=eco/design.json \
  CHECKS_BUILD=build/eco/checks VIEWS_LAYOUT=build/eco VIEWS_BUILD=build/views VIEWS_TIMING=build/signoff/xpdr-eco1/timing

# One release's sign-off: $(1) configuration, $(2) its make settings, $(3) flags
define release_signoff
	$(MAKE) --no-print-directory -j 3 power-standby power-full ir-sparse $(2) > $(BUILD)/signoff_side_$(notdir $(1)).log 2>&1 & \
	side=$$!; \
	signoff run $(1) -j $(THREADS) $(3) || status=1; \
	wait $$side || { status=1; tail -30 $(BUILD)/signoff_side_$(notdir $(1)).log; }; \
	$(MAKE) --no-print-directory checks $(2) || status=1; \
	$(MAKE) --no-print-directory views check-views $(2) || status=1; \
	$(MAKE) --no-print-directory ir-sparse-figure $(2) || status=1
endef

signoff: layout ir-sources eco-gds eco-src
	status=0; \
	$(call release_signoff,signoff/xpdr.toml,$(RELEASE_11),$(SIGNOFF_FLAGS)); \
	$(call release_signoff,signoff/xpdr_eco1.toml,$(RELEASE_12),$(ECO_SIGNOFF_FLAGS)); \
	$(MAKE) --no-print-directory check-eco-scope || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
