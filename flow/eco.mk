# A functional change made as a metal-only ECO on release 1.3's routed database (build/flow/final.odb). The
# change is written as patches and a list of changed registers in eco/ (release 1.2's are at its own commit).
# The sources are copied into the build folder and the patches applied to the copy; the patched RTL is
# synthesized again, and the ECO stages wire the changed registers' cones onto the spare cells. Without a patch
# in eco/ the ECO targets stop at once.
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_FROZEN := $(RTL) $(wildcard tb/*) $(shell find tests/cases -type f | sort) \
  $(shell find model -name '*.py' -not -path '*/__pycache__/*' | sort)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

.PHONY: eco-src eco-bench

# The copy is made again whenever a frozen file or a patch changes
eco-src:
	@if [ -z "$(ECO_PATCHES)" ]; then echo "eco: no patch in eco/, so there is no ECO to build"; exit 1; fi
	@if $(STAMP) check $(ECO_SRC)/inputs.sha $(ECO_FROZEN) $(ECO_PATCHES); then echo "eco sources: current"; else \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests && \
	  cp -r rtl tb model $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/ && \
	  find $(ECO_SRC)/model -name __pycache__ -prune -exec rm -rf {} + && \
	  for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --quiet --forward < $$patch || exit 1; done && \
	  $(STAMP) write $(ECO_SRC)/inputs.sha $(ECO_FROZEN) $(ECO_PATCHES); fi

# The patched bench, every run, from the copy
eco-bench: eco-src
	BENCH_BUILD=$(ECO_BUILD)/bench BENCH_DESIGN=eco/design.json tests/run_bench.sh

# The patched model's tests, on the copy
.PHONY: eco-model-test
eco-model-test: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/tests

# Wrong versions of the patched RTL (eco/variants/*.patch, each applied to its own copy of the patched sources):
# the chip_polarity run must build, run and fail on every one of them
ECO_VARIANTS := $(wildcard eco/variants/*.patch)

.PHONY: eco-bench-variants
ECO_VARIANT_NAMES := release_1_3_rtl $(basename $(notdir $(ECO_VARIANTS)))
ECO_VERDICTS := $(foreach name,$(ECO_VARIANT_NAMES),$(ECO_BUILD)/variants/$(name)/verdict.txt)
eco-bench-variants: $(ECO_VERDICTS)
	@if [ -z "$(ECO_VARIANTS)" ]; then echo "eco: no variant in eco/variants/"; exit 1; fi
	@cat $(ECO_VERDICTS); status=0; \
	for verdict in $(ECO_VERDICTS); do grep -q ': caught,' $$verdict || status=1; done; exit $$status

# One wrong version in its own copy, so that make -j runs several side by side. release_1_3_rtl is the patched
# testbench on release 1.3's RTL, which lacks the change. The verdict says caught only when the run built, ran
# and ended in BENCH FAIL; a copy that does not build or a patch that does not apply is not caught.
$(ECO_BUILD)/variants/%/verdict.txt: eco-src
	@copy=$(ECO_BUILD)/variants/$*; rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO_SRC)/tb $$copy/ && \
	if [ $* = release_1_3_rtl ]; then cp -r rtl $$copy/; \
	else cp -r $(ECO_SRC)/rtl $$copy/ && patch -d $$copy -p1 --quiet --forward < eco/variants/$*.patch; fi \
	  || { echo "$*: NOT caught, the patch does not apply" > $$copy/verdict.txt; exit 0; }; \
	sed 's#"build/eco/src/#"'$$copy'/#' eco/design.json > $$copy/design.json; \
	BENCH_BUILD=$$copy/bench BENCH_DESIGN=$$copy/design.json tests/run_bench.sh chip_polarity > $$copy/bench.txt 2>&1; \
	if [ $$? -ne 0 ] && grep -q '^BENCH FAIL$$' $$copy/bench/chip_polarity.log; then \
	  { echo "$*: caught, $$(grep -c '%Error' $$copy/bench/chip_polarity.log) failed checks"; \
	    grep -m 3 '%Error' $$copy/bench/chip_polarity.log | sed 's/^/    /'; } > $$copy/verdict.txt; \
	else echo "$*: NOT caught (see $$copy/bench.txt)" > $$copy/verdict.txt; fi
# Synthesis of the patched RTL with the frozen script and constraints
ECO_SYNTH := $(ECO_BUILD)/synth

.PHONY: eco-synth
eco-synth: eco-src
	@if $(STAMP) check $(ECO_SYNTH)/inputs.sha $(ECO_RTL) tools/synth.tcl constraints/func.sdc; then \
	  echo "eco synthesis: current"; else \
	  $(MAKE) --no-print-directory synth-run SYNTH_DIR=$(ECO_SYNTH) RTL="$(ECO_RTL)" && \
	  $(STAMP) write $(ECO_SYNTH)/inputs.sha $(ECO_RTL) tools/synth.tcl constraints/func.sdc; fi

# The patch: changed and new registers and the cells of their cones that the routed netlist lacks, computed
# against release 1.3's routed netlist with its spare cells left out, then the same patch in the islands' kinds
KIT_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist,\
  $(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
ECO_START := build/flow/final.odb
ECO_PATCH := $(ECO_BUILD)/patch/patch.json
ECO_MAPPED := $(ECO_BUILD)/patch/mapped.tcl
SCAN_TWINS := sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1=sg13g2_sdfrbp_1 sg13g2_dfrbp_2=sg13g2_sdfrbp_2
SPARE_NAMES := --leave-out 'spare_.*'

.PHONY: eco-patch eco-layout eco-gds eco-checks eco-checks-fails eco-picture
eco-patch: $(ECO_MAPPED)

$(ECO_SYNTH)/xpdr.v: $(ECO_PATCHES) $(ECO_FROZEN) tools/synth.tcl constraints/func.sdc
	$(MAKE) --no-print-directory eco-synth

ECO_PATCH_RUN = $(PYTHON) flow/eco_patch.py --old build/flow/final.v --new $(ECO_SYNTH)/xpdr.v \
  $(addprefix --lib ,$(KIT_LIBS)) $(addprefix --scan-twin ,$(SCAN_TWINS)) $(SPARE_NAMES)

$(ECO_PATCH): flow/eco_patch.py eco/changes.txt build/flow/final.odb $(ECO_SYNTH)/xpdr.v
	$(ECO_PATCH_RUN) --expect eco/changes.txt --out $(ECO_BUILD)/patch

$(ECO_MAPPED): flow/eco_map.py flow/eco_patch.py $(ECO_PATCH)
	$(PYTHON) flow/eco_map.py --old build/flow/final.v --new $(ECO_SYNTH)/xpdr.v $(addprefix --lib ,$(KIT_LIBS)) \
	  $(SPARE_NAMES) --patch $(ECO_PATCH) --out $(ECO_BUILD)/patch

# The list check on a bad input: the list without the new register
.PHONY: eco-patch-fails
eco-patch-fails: $(ECO_PATCH)
	mkdir -p $(ECO_BUILD)/patch_bad
	grep -v 'chip_invert' eco/changes.txt > $(ECO_BUILD)/patch_bad/changes.txt
	checks/expect_miss eco_changes_unexpected $(ECO_PATCH_RUN) --expect $(ECO_BUILD)/patch_bad/changes.txt \
	  --out $(ECO_BUILD)/patch_bad

# The metal-only stages in the ECO's folder: the patch wired onto spares, the changed nets routed in a session
# of their own, and their new paths spliced into the patched database. Private, so that release 1.3's stages,
# when make rebuilds them first, keep their own folder.
$(ECO_BUILD)/eco_spares.odb $(ECO_BUILD)/eco_route_paths.tcl $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds: \
  private FLOW_BUILD = $(ECO_BUILD)

$(ECO_BUILD)/eco_spares.odb: flow/eco_spares.tcl flow/eco_wires.tcl $(ECO_MAPPED) build/flow/final.odb
	export ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD) ECO_CHAINS=build/flow/scan_chains.txt && \
	  $(call layout_run,eco_spares)

$(ECO_BUILD)/eco_route_paths.tcl: flow/eco_route.tcl flow/eco_wires.tcl $(ECO_BUILD)/eco_spares.odb
	export ECO_BUILD=$(ECO_BUILD) && $(call layout_run,eco_route)

$(ECO_BUILD)/final.odb: flow/eco_splice.tcl flow/extract.tcl $(FLOW_CHECKS) $(ECO_BUILD)/eco_route_paths.tcl
	export ECO_BUILD=$(ECO_BUILD) && $(call layout_run,eco_splice)

$(ECO_BUILD)/final.gds: flow/merge_gds.py $(ECO_BUILD)/final.odb
	$(merge_gds)

eco-layout: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# The ECO's reach on the routed netlist: no start cell missing or resized, and no start pin off its net but
# those that the patch rewired. The bad input moves one untouched start pin onto a new net.
ECO_SCOPE = $(PYTHON) checks/eco_scope.py --start build/flow/final.v --changes $(ECO_BUILD)/eco_changes.txt

.PHONY: check-eco-scope check-eco-scope-fails
check-eco-scope:
	$(ECO_SCOPE) --eco $(ECO_BUILD)/final.v

check-eco-scope-fails:
	mkdir -p $(ECO_BUILD)/scope_bad
	sed '0,/\.D([^)]*)/s//.D(eco_bad_net)/' $(ECO_BUILD)/final.v > $(ECO_BUILD)/scope_bad/final.v
	checks/expect_miss eco_start_pins_moved $(ECO_SCOPE) --eco $(ECO_BUILD)/scope_bad/final.v

# The nets whose connections or wires differ from release 1.3's DEF are exactly those that the stage cut back or
# routed. The bad input drops one segment of an untouched net.
ECO_NETS = $(PYTHON) checks/eco_nets.py --start build/flow/final.def --changes $(ECO_BUILD)/eco_changes.txt

.PHONY: check-eco-nets check-eco-nets-fails
check-eco-nets:
	$(ECO_NETS) --eco $(ECO_BUILD)/final.def

check-eco-nets-fails:
	mkdir -p $(ECO_BUILD)/nets_bad
	$(PYTHON) checks/bad_inputs.py drop-segment $(ECO_BUILD)/final.def $(ECO_BUILD)/nets_bad/final.def
	checks/expect_miss eco_nets_unexpected $(ECO_NETS) --eco $(ECO_BUILD)/nets_bad/final.def
	rm -f $(ECO_BUILD)/nets_bad/final.def

# The project's checks on the ECO's layout, with the used spares as functional cells, and the masks that
# changed against release 1.3's GDS
ECO_CHECKS = ROUTED_NETLIST=$(ECO_BUILD)/final.v SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt \
  ROUTED_DEF=$(ECO_BUILD)/final.def USED_SPARES=$(ECO_BUILD)/used_spares.txt CHECKS_BUILD=$(ECO_BUILD)/checks \
  CHECKS_DESIGN=eco/design.json CLOCK_REPORT=$(ECO_BUILD)/final_clocks.rpt CLOCK_DEF=$(ECO_BUILD)/final.def \
  SIGNOFF_CONFIG=signoff/xpdr_eco2.toml SIGNOFF_LAYOUT=$(ECO_BUILD)/final.def SIDE_PREFIX=$(ECO_BUILD)/signoff_ \
  POWER_SIGNOFF=build/signoff/xpdr-eco2 POWER_BUILD=$(ECO_BUILD)/power MASK_NEW=$(ECO_BUILD)/final.gds \
  MASK_LIST=$(ECO_BUILD)/masks_changed.rst

# The scan check alone on the ECO's layout, for the planted fault that leaves the used flop off its chain
.PHONY: eco-check-scan-shift
eco-check-scan-shift:
	$(MAKE) --no-print-directory check-scan-shift $(ECO_CHECKS)

eco-checks: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory checks check-masks check-eco-scope check-eco-nets $(ECO_CHECKS)

eco-checks-fails: $(ECO_BUILD)/final.gds eco-patch-fails
	$(MAKE) --no-print-directory check-scan-shift-fails check-gating-fails check-spares-fails check-masks-fails \
	  check-eco-scope-fails check-eco-nets-fails $(ECO_CHECKS)

# Picture of the ECO's layout with the used spares and the router's new segments marked, for the README and
# the release page
eco-picture: $(ECO_BUILD)/final.gds
	$(PYTHON) flow/eco_marks.py --def $(ECO_BUILD)/final.def --used $(ECO_BUILD)/used_spares.txt \
	  --paths $(ECO_BUILD)/eco_route_paths.tcl --out $(ECO_BUILD)/picture_marks.txt
	klayout -b -r flow/picture_marked.py -rd gds=$(ECO_BUILD)/final.gds -rd marks=$(ECO_BUILD)/picture_marks.txt \
	  -rd png=doc/xpdr_eco2_layout.png -rd width=640 > $(ECO_BUILD)/picture.log 2>&1 || (tail -5 $(ECO_BUILD)/picture.log; false)

# Checks run once on the ECO's GDS, as on release 1.3's: the stricter antenna deck, and the IR drop with the
# straps fed at their ends alone. The 200 um feed runs in make signoff.
.PHONY: eco-antenna-strict eco-ir-ends
eco-antenna-strict: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ECO_BUILD)/final.gds \
	  ANTENNA_BUILD=$(ECO_BUILD)/antenna_strict
eco-ir-ends: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory ir-sparse-figure IR_FEED=ends $(ECO_CHECKS)
