# Release 1.5: a functional ECO with new cells on release 1.4's routed database (build/eco/final.odb). Its
# RTL, testbench and model changes are patches in eco/eco3/, applied to a copy of release 1.4's patched
# sources. The patched RTL is synthesized again, the patch is computed against release 1.4's routed netlist,
# and the stage makes its cells, legalizes them with every other cell locked and routes the changed nets.
ECO3_BUILD ?= build/eco3
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_PATCHES := $(wildcard eco/eco3/*.patch)
ECO3_RTL := $(addprefix $(ECO3_SRC)/,$(RTL))
ECO3_SYNTH := $(ECO3_BUILD)/synth
ECO3_PATCH := $(ECO3_BUILD)/patch/patch.tcl

.PHONY: eco3-src eco3-bench eco3-model-test eco3-synth eco3-patch eco3-layout eco3-gds

# The copy is made again whenever a frozen file or a patch of either release changes
eco3-src: eco-src
	@if [ -z "$(ECO3_PATCHES)" ]; then echo "eco3: no patch in eco/eco3/"; exit 1; fi
	@if $(STAMP) check $(ECO3_SRC)/inputs.sha $(ECO_FROZEN) $(ECO_PATCHES) $(ECO3_PATCHES); then \
	  echo "eco3 sources: current"; else \
	  rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC) && \
	  cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO3_SRC)/ && \
	  for patch in $(ECO3_PATCHES); do patch -d $(ECO3_SRC) -p1 --quiet --forward < $$patch || exit 1; done && \
	  $(STAMP) write $(ECO3_SRC)/inputs.sha $(ECO_FROZEN) $(ECO_PATCHES) $(ECO3_PATCHES); fi

eco3-bench: eco3-src
	BENCH_BUILD=$(ECO3_BUILD)/bench BENCH_DESIGN=eco/eco3/design.json tests/run_bench.sh

eco3-model-test: eco3-src
	cd $(ECO3_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/tests

eco3-synth: eco3-src
	@if $(STAMP) check $(ECO3_SYNTH)/inputs.sha $(ECO3_RTL) tools/synth.tcl constraints/func.sdc; then \
	  echo "eco3 synthesis: current"; else \
	  $(MAKE) --no-print-directory synth-run SYNTH_DIR=$(ECO3_SYNTH) RTL="$(ECO3_RTL)" && \
	  $(STAMP) write $(ECO3_SYNTH)/inputs.sha $(ECO3_RTL) tools/synth.tcl constraints/func.sdc; fi

$(ECO3_SYNTH)/xpdr.v: $(ECO_PATCHES) $(ECO3_PATCHES) $(ECO_FROZEN) tools/synth.tcl constraints/func.sdc
	$(MAKE) --no-print-directory eco3-synth

# The patch against release 1.4's routed netlist, with its free spares left out and its used spare flop
# under the name of the register that it holds
ECO3_SPARES_USED = $(shell grep -v '^\#' $(ECO_BUILD)/used_spares.txt 2>/dev/null | cut -d' ' -f1 | sed 's/^spare_//' | paste -sd'|')
ECO3_REGISTER_NAMES = $(shell awk '!/^\#/ && $$2 ~ /df/ {print "--register-name " $$1 "=" $$3}' \
  $(ECO_BUILD)/used_spares.txt 2>/dev/null)
ECO3_PATCH_RUN = $(PYTHON) flow/eco_patch.py --old $(ECO_BUILD)/final.v --new $(ECO3_SYNTH)/xpdr.v \
  $(addprefix --lib ,$(KIT_LIBS)) $(addprefix --scan-twin ,$(SCAN_TWINS)) \
  --name-prefix eco3 --leave-out 'spare_(?!($(ECO3_SPARES_USED))$$|[0-9]+_tie).*' $(ECO3_REGISTER_NAMES)

eco3-patch: $(ECO3_PATCH)

$(ECO3_PATCH): flow/eco_patch.py eco/eco3/changes.txt $(ECO_BUILD)/final.odb $(ECO3_SYNTH)/xpdr.v
	$(ECO3_PATCH_RUN) --expect eco/eco3/changes.txt --out $(ECO3_BUILD)/patch

# The stages in the ECO's own folder, from release 1.4's database
$(ECO3_BUILD)/eco_cells.odb $(ECO3_BUILD)/final.odb $(ECO3_BUILD)/final.gds: private FLOW_BUILD = $(ECO3_BUILD)

$(ECO3_BUILD)/eco_cells.odb: flow/eco_cells.tcl $(FLOW_CHECKS) flow/parasitics.tcl $(ECO3_PATCH) \
  $(ECO_BUILD)/final.odb $(ECO_BUILD)/scan_chains.txt
	export ECO_START=$(ECO_BUILD)/final.odb ECO_BUILD=$(ECO3_BUILD) ECO_CHAINS=$(ECO_BUILD)/scan_chains.txt && \
	  $(call layout_run,eco_cells)

$(ECO3_BUILD)/final.odb: flow/eco_cells_finish.tcl flow/extract.tcl $(FLOW_CHECKS) $(ECO3_BUILD)/eco_cells.odb
	export ECO_BUILD=$(ECO3_BUILD) && $(call layout_run,eco_cells_finish)

$(ECO3_BUILD)/final.gds: flow/merge_gds.py $(ECO3_BUILD)/final.odb
	$(merge_gds)

eco3-layout: $(ECO3_BUILD)/final.odb
eco3-gds: $(ECO3_BUILD)/final.gds

# The patch check on the ECO's routed netlist: against the patched RTL's synthesis it finds no change left.
# The bad input is release 1.4's routed netlist, which lacks every change.
ECO3_PATCH_CHECK = $(PYTHON) flow/eco_patch.py --new $(ECO3_SYNTH)/xpdr.v $(addprefix --lib ,$(KIT_LIBS)) \
  $(addprefix --scan-twin ,$(SCAN_TWINS)) --name-prefix eco3_check \
  --leave-out 'spare_(?!($(ECO3_SPARES_USED))$$|[0-9]+_tie).*' $(ECO3_REGISTER_NAMES)

.PHONY: eco3-check-patch eco3-check-patch-fails
eco3-check-patch: $(ECO3_BUILD)/final.odb
	mkdir -p $(ECO3_BUILD)/patch_check
	grep '^#' eco/eco3/changes.txt > $(ECO3_BUILD)/patch_check/no_changes.txt
	$(ECO3_PATCH_CHECK) --old $(ECO3_BUILD)/final.v --expect $(ECO3_BUILD)/patch_check/no_changes.txt \
	  --out $(ECO3_BUILD)/patch_check

eco3-check-patch-fails: $(ECO3_BUILD)/final.odb
	mkdir -p $(ECO3_BUILD)/patch_check_bad
	grep '^#' eco/eco3/changes.txt > $(ECO3_BUILD)/patch_check_bad/no_changes.txt
	checks/expect_miss eco_changes_unexpected $(ECO3_PATCH_CHECK) --old $(ECO_BUILD)/final.v \
	  --expect $(ECO3_BUILD)/patch_check_bad/no_changes.txt --out $(ECO3_BUILD)/patch_check_bad

# The core reset at clock edges on the routed netlist: core_rst_n reaches no clear pin in functional mode, only
# the synchronizer's data input, and the ports' flops have no clear. The bad input is release 1.4's netlist.
.PHONY: check-reset-edges check-reset-edges-fails
check-reset-edges: $(ECO3_BUILD)/final.odb
	$(PYTHON) checks/reset_edges.py --netlist $(ECO3_BUILD)/final.v

check-reset-edges-fails: $(ECO_BUILD)/final.odb
	checks/expect_miss reset_edge_faults $(PYTHON) checks/reset_edges.py --netlist $(ECO_BUILD)/final.v

# The project's checks on release 1.5's layout, with release 1.4's used spares as functional cells
ECO3_CHECKS = ROUTED_NETLIST=$(ECO3_BUILD)/final.v SCAN_CHAINS=$(ECO3_BUILD)/scan_chains.txt \
  ROUTED_DEF=$(ECO3_BUILD)/final.def USED_SPARES=$(ECO_BUILD)/used_spares.txt CHECKS_BUILD=$(ECO3_BUILD)/checks \
  CHECKS_DESIGN=eco/eco3/design.json CLOCK_REPORT=$(ECO3_BUILD)/final_clocks.rpt CLOCK_DEF=$(ECO3_BUILD)/final.def \
  SIGNOFF_CONFIG=signoff/xpdr_eco3.toml SIGNOFF_LAYOUT=$(ECO3_BUILD)/final.def SIDE_PREFIX=$(ECO3_BUILD)/signoff_ \
  POWER_SIGNOFF=build/signoff/xpdr-eco3 POWER_BUILD=$(ECO3_BUILD)/power
ECO3_VIEWS = VIEWS_LAYOUT=$(ECO3_BUILD) VIEWS_BUILD=$(ECO3_BUILD)/views VIEWS_TIMING=build/signoff/xpdr-eco3/timing
ECO3_SIDE_LOG = $(ECO3_BUILD)/signoff_side.log

.PHONY: eco3-checks eco3-checks-fails signoff-eco3 eco3-picture
eco3-checks: $(ECO3_BUILD)/final.gds
	$(MAKE) --no-print-directory checks eco3-check-patch check-reset-edges $(ECO3_CHECKS)

eco3-checks-fails: $(ECO3_BUILD)/final.gds
	$(MAKE) --no-print-directory check-scan-shift-fails check-gating-fails check-spares-fails \
	  eco3-check-patch-fails check-reset-edges-fails $(ECO3_CHECKS)

# Release 1.5's sign-off: its own configuration with the standby run's power and the IR drop at the sparser
# chip feed beside it, then the project's checks and the hand-off views
signoff-eco3: eco3-gds eco3-src
	status=0; \
	$(MAKE) --no-print-directory -j 3 power-standby power-full ir-sparse $(ECO3_CHECKS) > $(ECO3_SIDE_LOG) 2>&1 & \
	side=$$!; \
	signoff run signoff/xpdr_eco3.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$side || { status=1; tail -30 $(ECO3_SIDE_LOG); }; \
	$(MAKE) --no-print-directory eco3-checks || status=1; \
	$(MAKE) --no-print-directory views check-views $(ECO3_VIEWS) || status=1; \
	$(MAKE) --no-print-directory ir-sparse-figure $(ECO3_CHECKS) || status=1; \
	exit $$status

# Picture of release 1.5's layout with the new cells marked, for the README and the release page
eco3-picture: $(ECO3_BUILD)/final.gds
	grep '^cell ' $(ECO3_BUILD)/eco_changes.txt | cut -d' ' -f2 > $(ECO3_BUILD)/picture_cells.txt
	klayout -b -r flow/picture_marked.py -rd gds=$(ECO3_BUILD)/final.gds -rd def=$(ECO3_BUILD)/final.def \
	  -rd cells=$(ECO3_BUILD)/picture_cells.txt -rd png=doc/xpdr_eco3_layout.png -rd width=640 \
	  > $(ECO3_BUILD)/picture.log 2>&1 || (tail -5 $(ECO3_BUILD)/picture.log; false)

# Checks run once on release 1.5's GDS, as on the earlier releases': the stricter antenna deck, the IR drop
# with the straps fed at their ends alone, and the kit's full deck set (extra rules and density), which the
# routine runs leave out for a block of this size. Each writes its own folder.
.PHONY: eco3-antenna-strict eco3-ir-ends eco3-drc-full
eco3-antenna-strict: $(ECO3_BUILD)/final.gds
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ECO3_BUILD)/final.gds \
	  ANTENNA_BUILD=$(ECO3_BUILD)/antenna_strict
eco3-ir-ends: $(ECO3_BUILD)/final.gds
	$(MAKE) --no-print-directory ir-sparse-figure IR_FEED=ends $(ECO3_CHECKS)
eco3-drc-full: eco3-gds eco3-src
	signoff run signoff/xpdr_eco3.toml -D decks=full --only drc -j $(THREADS) --out $(ECO3_BUILD)/drc_full
