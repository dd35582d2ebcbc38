# A functional change made as an ECO on this release's routed database (build/flow/final.odb). The change is
# written as patches and a list of changed registers in eco/ (eco/*.patch, eco/changes.txt; release 1.2's
# are at its own commit). The sources are copied into the build folder and the patches applied to the copy;
# the patched RTL is synthesized again, and the ECO stage brings the changed registers' cones into the
# routed database. Without a patch in eco/ the ECO targets stop at once.
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_FROZEN := $(RTL) $(wildcard tb/*) $(shell find tests/cases -type f | sort)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

.PHONY: eco-src eco-bench

# The copy is made again whenever a frozen file or a patch changes
eco-src:
	@if [ -z "$(ECO_PATCHES)" ]; then echo "eco: no patch in eco/, so there is no ECO to build"; exit 1; fi
	@if $(STAMP) check $(ECO_SRC)/inputs.sha $(ECO_FROZEN) $(ECO_PATCHES); then echo "eco sources: current"; else \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests && \
	  cp -r rtl tb $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/ && \
	  for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --quiet --forward < $$patch || exit 1; done && \
	  $(STAMP) write $(ECO_SRC)/inputs.sha $(ECO_FROZEN) $(ECO_PATCHES); fi

# The patched bench, every run, from the copy
eco-bench: eco-src
	BENCH_BUILD=$(ECO_BUILD)/bench BENCH_DESIGN=eco/design.json tests/run_bench.sh

# Synthesis of the patched RTL with the frozen script and constraints
ECO_SYNTH := $(ECO_BUILD)/synth

.PHONY: eco-synth
eco-synth: eco-src
	@if $(STAMP) check $(ECO_SYNTH)/inputs.sha $(ECO_RTL) tools/synth.tcl constraints/func.sdc; then \
	  echo "eco synthesis: current"; else \
	  $(MAKE) --no-print-directory synth-run SYNTH_DIR=$(ECO_SYNTH) RTL="$(ECO_RTL)" && \
	  $(STAMP) write $(ECO_SYNTH)/inputs.sha $(ECO_RTL) tools/synth.tcl constraints/func.sdc; fi

# The patch: changed and new registers, and the cells of their cones that the routed netlist lacks
KIT_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist,\
  $(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
ECO_START := build/flow/final.odb
ECO_PATCH := $(ECO_BUILD)/patch/patch.tcl
SCAN_TWINS := sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1=sg13g2_sdfrbp_1 sg13g2_dfrbp_2=sg13g2_sdfrbp_2

.PHONY: eco-patch eco-layout eco-gds
eco-patch: $(ECO_PATCH)

$(ECO_SYNTH)/xpdr.v: $(ECO_PATCHES) $(ECO_FROZEN) tools/synth.tcl constraints/func.sdc
	$(MAKE) --no-print-directory eco-synth

ECO_PATCH_RUN = $(PYTHON) flow/eco_patch.py --old build/flow/final.v --new $(ECO_SYNTH)/xpdr.v \
  $(addprefix --lib ,$(KIT_LIBS)) $(addprefix --scan-twin ,$(SCAN_TWINS))

$(ECO_PATCH): flow/eco_patch.py eco/changes.txt build/flow/final.odb $(ECO_SYNTH)/xpdr.v
	$(ECO_PATCH_RUN) --expect eco/changes.txt --out $(ECO_BUILD)/patch

# The list check on a bad input: the list without the TC_LEVEL event register
.PHONY: eco-patch-fails
eco-patch-fails: $(ECO_PATCH)
	mkdir -p $(ECO_BUILD)/patch_bad
	grep -v 'u_tc_fifo.level_event' eco/changes.txt > $(ECO_BUILD)/patch_bad/changes.txt
	checks/expect_miss eco_changes_unexpected $(ECO_PATCH_RUN) --expect $(ECO_BUILD)/patch_bad/changes.txt \
	  --out $(ECO_BUILD)/patch_bad

# The ECO stage and then the flow's own routing and finishing stages in the ECO's folder. Private, so that
# release 1.1's stages, when make rebuilds them first, keep their own folder.
$(ECO_BUILD)/10_groute.odb $(ECO_BUILD)/11_route.odb $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds: \
  private FLOW_BUILD = $(ECO_BUILD)

$(ECO_BUILD)/10_groute.odb: flow/eco.tcl $(FLOW_CHECKS) $(ECO_PATCH) build/flow/final.odb
	export ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD) ECO_CHAINS=build/flow/scan_chains.txt && $(call layout_run,eco)

$(ECO_BUILD)/11_route.odb: flow/route.tcl $(FLOW_CHECKS) $(ECO_BUILD)/10_groute.odb
	$(call layout_run,route)

$(ECO_BUILD)/final.odb: flow/finish.tcl $(FLOW_CHECKS) $(ECO_BUILD)/11_route.odb
	$(call layout_run,finish)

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

# Picture of the ECO's layout with the cells that it added marked, for the release page
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final.gds
	$(ECO_SCOPE) --eco $(ECO_BUILD)/final.v --write-added $(ECO_BUILD)/added_cells.txt
	klayout -b -r flow/picture_marked.py -rd gds=$(ECO_BUILD)/final.gds -rd def=$(ECO_BUILD)/final.def \
	  -rd cells=$(ECO_BUILD)/added_cells.txt -rd png=$(ECO_BUILD)/eco_layout.png -rd width=640 \
	  > $(ECO_BUILD)/picture.log 2>&1 || (tail -5 $(ECO_BUILD)/picture.log; false)

# The ECO's own checks on bad inputs, for the job that brings a patch (the list check's bad input drops a
# register of release 1.2's list; the next ECO names one of its own)
.PHONY: eco-checks-fails
eco-checks-fails: check-eco-scope-fails eco-patch-fails
