# Layout from the synthesized netlist to the routed GDS; layout_run comes from the tools' make include
FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/xpdr.v
FLOW_UTILIZATION ?= 0.54
FLOW_ASPECT ?= 1.4
FLOW_THREADS ?= 8
PYTHON ?= python3
FLOW_SDC ?= constraints/func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Core size in um, fixed at RTL freeze: 54% starting utilization at 1.4:1 for the scan netlist's cell area
# (702,797 um2 of cells and 116,484 um2 of scan flops) and the macros' 313,465 um2, measured in run 08.
# Empty values derive the size from the netlist again.
FLOW_CORE_WIDTH ?= 1713.60
FLOW_CORE_HEIGHT ?= 1224.72

export FLOW_SDC FLOW_BUILD FLOW_NETLIST FLOW_UTILIZATION FLOW_ASPECT FLOW_THREADS PLATFORM_DIR SRAM_DIR
export FLOW_CORE_WIDTH FLOW_CORE_HEIGHT
export FLOW_DIR = $(CURDIR)/flow

FLOW_COMMON = flow/libraries.tcl flow/scan_cells.tcl
FLOW_CHECKS = flow/checks.tcl flow/reports.tcl flow/routing_layers.tcl $(FLOW_SDC)

.PHONY: floorplan pdn scan place stitch dplace place-repair cts groute route finish gds layout picture
.PHONY: check-floorplan check-floorplan-fails ci-place

floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
scan: $(FLOW_BUILD)/4_scan.odb
place: $(FLOW_BUILD)/5_gplace.odb
stitch: $(FLOW_BUILD)/6_stitch.odb
dplace: $(FLOW_BUILD)/7_dplace.odb
place-repair: $(FLOW_BUILD)/8_place_repair.odb
cts: $(FLOW_BUILD)/9_cts.odb
groute: $(FLOW_BUILD)/10_groute.odb
route: $(FLOW_BUILD)/11_route.odb
finish: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds
layout: gds

$(FLOW_BUILD)/2_floorplan.odb: flow/floorplan.tcl flow/routing_layers.tcl $(FLOW_COMMON) $(FLOW_NETLIST)
	$(call layout_run,floorplan)

$(FLOW_BUILD)/3_pdn.odb: flow/pdn.tcl $(FLOW_BUILD)/2_floorplan.odb
	$(call layout_run,pdn)

$(FLOW_BUILD)/4_scan.odb: flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_BUILD)/3_pdn.odb
	$(call layout_run,scan_swap)

$(FLOW_BUILD)/5_gplace.odb: flow/global_place.tcl flow/routing_layers.tcl $(FLOW_BUILD)/4_scan.odb
	$(call layout_run,global_place)

# Spare cells for metal-only fixes, placed by the logic that they serve and kept off the scan chains
.PHONY: spares
spares: $(FLOW_BUILD)/5_spares.odb

$(FLOW_BUILD)/5_spares.odb: flow/spares.tcl flow/routing_layers.tcl $(FLOW_BUILD)/5_gplace.odb
	$(call layout_run,spares)

$(FLOW_BUILD)/6_stitch.odb: flow/scan_stitch.tcl flow/scan_order.py $(FLOW_CHECKS) $(FLOW_BUILD)/5_spares.odb
	$(call layout_run,scan_stitch)

$(FLOW_BUILD)/7_dplace.odb: flow/detail_place.tcl $(FLOW_CHECKS) $(FLOW_BUILD)/6_stitch.odb
	$(call layout_run,detail_place)

# Timing repair of the placed design; placed.def and placed.v are its views for the checks downstream
$(FLOW_BUILD)/8_place_repair.odb: flow/place_repair.tcl $(FLOW_CHECKS) $(FLOW_BUILD)/7_dplace.odb
	$(call layout_run,place_repair)

$(FLOW_BUILD)/9_cts.odb: flow/cts.tcl flow/clock_tree.tcl $(FLOW_CHECKS) $(FLOW_BUILD)/8_place_repair.odb
	$(call layout_run,cts)

$(FLOW_BUILD)/10_groute.odb: flow/global_route.tcl $(FLOW_CHECKS) $(FLOW_BUILD)/9_cts.odb
	$(call layout_run,global_route)

$(FLOW_BUILD)/11_route.odb: flow/route.tcl $(FLOW_CHECKS) $(FLOW_BUILD)/10_groute.odb
	$(call layout_run,route)

$(FLOW_BUILD)/final.odb: flow/finish.tcl $(FLOW_CHECKS) $(FLOW_BUILD)/11_route.odb
	$(call layout_run,finish)

# GDS merge in KLayout with the platform's technology and layer files, read in place
merge_gds = klayout -b -r flow/merge_gds.py -rd def=$(FLOW_BUILD)/final.def -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
  -rd sram_dir=$(SRAM_DIR) > $(FLOW_BUILD)/gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/gds.log; rm -f $@; false)

$(FLOW_BUILD)/final.gds: flow/merge_gds.py $(FLOW_BUILD)/final.odb
	$(merge_gds)

# Floorplan and scan targets on the placed design, and the same check seen to fail on a wrong floorplan
FLOW_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
FLOOR_CHECK = $(PYTHON) flow/check_floorplan.py --floorplan-def $(FLOW_BUILD)/4_scan.def \
  --chains $(FLOW_BUILD)/scan_chains.txt --layers flow/routing_layers.tcl --lef $(FLOW_LEFS)

check-floorplan: $(FLOW_BUILD)/8_place_repair.odb
	$(FLOOR_CHECK) --def $(FLOW_BUILD)/placed.def

check-floorplan-fails: $(FLOW_BUILD)/8_place_repair.odb
	tests/flow/check_floorplan_fails.sh "$(FLOOR_CHECK)" $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/check_fails

ci-place: place-repair

# Pictures of the placed and the routed layout
picture: $(FLOW_BUILD)/final.png

$(FLOW_BUILD)/placed.png: flow/picture.tcl $(FLOW_BUILD)/8_place_repair.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/placed.def PICTURE_PNG=$@ \
	  openroad -exit -no_splash flow/picture.tcl > $(FLOW_BUILD)/picture_placed.log 2>&1

$(FLOW_BUILD)/final.png: flow/picture.tcl $(FLOW_BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_PNG=$@ \
	  openroad -exit -no_splash flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

# Slow-corner timing of the placed design after its repair
.PHONY: report-placed
report-placed: $(FLOW_BUILD)/8_place_repair.odb
	$(call layout_run,report_placed)

# Small picture of the routed layout for the README
.PHONY: readme-picture
readme-picture: $(FLOW_BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_PNG=doc/xpdr_layout.png PICTURE_WIDTH=640 \
	  openroad -exit -no_splash flow/picture.tcl > $(FLOW_BUILD)/readme_picture.log 2>&1

# Picture of the routed layout for the README and release notes: the SRAMs framed, the clock trunk from the
# root gate to the unit gates' top cells and the spare islands marked, all found by query on the database
.PHONY: release-picture
release-picture: $(FLOW_BUILD)/final.gds
	export PICTURE_MARKS=$(FLOW_BUILD)/picture_marks.txt && $(call layout_run,picture_marks)
	klayout -b -r flow/picture_marked.py -rd gds=$(FLOW_BUILD)/final.gds -rd marks=$(FLOW_BUILD)/picture_marks.txt \
	  -rd png=doc/xpdr_layout.png -rd width=640 > $(FLOW_BUILD)/release_picture.log 2>&1 \
	  || (tail -5 $(FLOW_BUILD)/release_picture.log; false)

# Feed points of the IR-drop analysis, where the chip's TopMetal2 rails cross our straps: the stated feed
# (rails of each net every 100 um), a sparser one (every 200 um) and the straps' ends alone, chosen by the
# configuration's feed
.PHONY: ir-sources
ir-sources: $(FLOW_BUILD)/final.odb
	$(PYTHON) flow/ir_sources.py $(FLOW_BUILD)/final.def signoff/xpdr_feed_100um.toml --rail-pitch 100
	$(PYTHON) flow/ir_sources.py $(FLOW_BUILD)/final.def signoff/xpdr_feed_200um.toml --rail-pitch 200
	$(PYTHON) flow/ir_sources.py $(FLOW_BUILD)/final.def signoff/xpdr_feed_ends.toml --ends

# Hand-off views of the routed block for chip integration, from the layout folder VIEWS_LAYOUT with the
# sign-off's timing folder VIEWS_TIMING
VIEWS_LAYOUT ?= build/flow
VIEWS_BUILD ?= build/views
VIEWS_TIMING ?= build/signoff/xpdr/timing
VIEWS_MODES = func shift
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_LIBERTY = $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS_BUILD)/xpdr_$(mode)_%.lib))
VIEWS_SPEF = $(VIEWS_BUILD)/xpdr_slow.spef $(VIEWS_BUILD)/xpdr_typ.spef $(VIEWS_BUILD)/xpdr_fast.spef
VIEWS_SDC = $(VIEWS_MODES:%=$(VIEWS_BUILD)/xpdr_%.sdc)
VIEWS_MODEL_SDC = $(VIEWS_MODES:%=$(VIEWS_BUILD)/%_model.sdc)
VIEWS = $(VIEWS_BUILD)/xpdr.gds $(VIEWS_BUILD)/xpdr.v $(VIEWS_BUILD)/xpdr.lef $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC)
VIEWS_SESSION = flow/libraries.tcl flow/checks.tcl $(VIEWS_SPEF)
export VIEWS_BUILD

.PHONY: views check-views check-views-fails

views: $(VIEWS)

$(VIEWS_BUILD)/xpdr.gds: $(VIEWS_LAYOUT)/final.gds
	mkdir -p $(@D) && cp $< $@

$(VIEWS_BUILD)/xpdr.v: $(VIEWS_LAYOUT)/final.odb
	mkdir -p $(@D) && cp $(VIEWS_LAYOUT)/final.v $@

$(VIEWS_BUILD)/xpdr.lef: flow/views.tcl $(VIEWS_LAYOUT)/final.odb
	$(call layout_run,views,$(VIEWS_BUILD)/views.log)

# Parasitics as the sign-off extracts them, in OpenROAD from the routed DEF: the layout tool's own extraction
# gives other values
$(VIEWS_SPEF): LAYOUT_TOOL = openroad
$(VIEWS_SPEF) &: flow/views_parasitics.tcl flow/libraries.tcl $(VIEWS_LAYOUT)/final.odb
	$(call layout_run,views_parasitics,$(VIEWS_BUILD)/parasitics.log)

# The timing models' constraints leave out the port drivers, which the model would count into every arc
$(VIEWS_BUILD)/%_model.sdc: constraints/%.sdc
	mkdir -p $(@D) && sed '/^[[:space:]]*set_driving_cell /d' $< > $@

# One session for each mode and corner, with that corner alone: with several loaded, every model gets the
# slow corner's clock-to-output
views_mode_of = $(word 1,$(subst _, ,$(1)))
views_corner_of = $(word 2,$(subst _, ,$(1)))

$(VIEWS_BUILD)/xpdr_%.lib: flow/views_timing.tcl $(VIEWS_SESSION) $(VIEWS_MODEL_SDC)
	export VIEWS_MODE=$(call views_mode_of,$*) VIEWS_CORNER=$(call views_corner_of,$*) \
	  VIEWS_SDC=$(VIEWS_BUILD)/$(call views_mode_of,$*)_model.sdc \
	  VIEWS_SPEF=$(VIEWS_BUILD)/xpdr_$(call views_corner_of,$*).spef VIEWS_LIB=$@ && \
	  $(call layout_run,views_timing,$(VIEWS_BUILD)/timing_$*.log)

$(VIEWS_BUILD)/xpdr_%.sdc: constraints/%.sdc flow/views_mode.tcl $(VIEWS_SESSION)
	export VIEWS_MODE=$* && $(call layout_run,views_mode,$(VIEWS_BUILD)/mode_$*.log)

# Each view present, the LEF read back with its antenna areas and TopMetal1, and each model's port slacks
# against the flat sign-off's. It fails on an abstract that lacks a pin, on one whose TopMetal1 is open, and on
# a slow-corner model built on nominal capacitance.
VIEWS_CHECK = $(PYTHON) flow/check_views.py --views $(VIEWS_BUILD) --timing $(VIEWS_TIMING)
VIEWS_BAD = $(VIEWS_BUILD)/bad

# The view scripts read the layout from FLOW_BUILD
$(VIEWS) $(VIEWS_BAD)/xpdr_func_slow_1p08V_125C.lib: private FLOW_BUILD = $(VIEWS_LAYOUT)

check-views: $(VIEWS)
	$(VIEWS_CHECK)

$(VIEWS_BAD)/xpdr_func_slow_1p08V_125C.lib: flow/views_timing.tcl $(VIEWS_SESSION) $(VIEWS_MODEL_SDC)
	export VIEWS_MODE=func VIEWS_CORNER=slow VIEWS_SDC=$(VIEWS_BUILD)/func_model.sdc \
	  VIEWS_SPEF=$(VIEWS_BUILD)/xpdr_typ.spef VIEWS_LIB=$@ && \
	  $(call layout_run,views_timing,$(VIEWS_BAD)/timing.log)

check-views-fails: $(VIEWS) $(VIEWS_BAD)/xpdr_func_slow_1p08V_125C.lib
	awk '/^  PIN tc_valid$$/{skip=1} !skip{print} /^  END tc_valid$$/{skip=0}' $(VIEWS_BUILD)/xpdr.lef \
	  > $(VIEWS_BAD)/xpdr.lef
	checks/expect_miss views_pin_mismatches $(VIEWS_CHECK) --lef $(VIEWS_BAD)/xpdr.lef
	awk '/^    LAYER TopMetal1 ;$$/{skip=1; next} skip && /^      RECT/{next} {skip=0; print}' \
	  $(VIEWS_BUILD)/xpdr.lef > $(VIEWS_BAD)/xpdr_open.lef
	checks/expect_miss views_top_metal_open $(VIEWS_CHECK) --lef $(VIEWS_BAD)/xpdr_open.lef
	checks/expect_miss views_port_mismatches $(VIEWS_CHECK) \
	  --model func:slow_1p08V_125C=$(VIEWS_BAD)/xpdr_func_slow_1p08V_125C.lib

# The kit's antenna deck made stricter, run once on the block's GDS. The kit's deck takes any net with a
# diode as protected on every layer; this copy counts a diode only where it is joined, so that a gate fed
# from a pin is judged as the chip's router will leave it. The deck is derived into the build folder at run
# time, and its markers are counted by rule. KLayout takes the report's path from the GDS's folder. ANTENNA_GDS
# names another layout's GDS (make eco-antenna-strict).
KIT_DRC_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(FLOW_BUILD)/final.gds
ANTENNA_BUILD ?= $(FLOW_BUILD)/antenna_strict
ANTENNA_COUNT = $(PYTHON) flow/antenna_markers.py

.PHONY: antenna-strict antenna-strict-fails

antenna-strict: $(ANTENNA_GDS)
	mkdir -p $(ANTENNA_BUILD)
	sed -e "s/area(d) > 0.16 ? 1 : 0/0/" -e "s/{ var =>/{ 'd' => diode, var =>/" \
	  -e "s/area(#{var})/area(d) > 0.16 ? 0 : area(#{var})/" \
	  -e "s|^ *script_dir = .*|  script_dir = '$(KIT_DRC_DECKS)'|" \
	  $(KIT_DRC_DECKS)/antenna.drc > $(ANTENNA_BUILD)/antenna_strict.drc
	klayout -b -r $(ANTENNA_BUILD)/antenna_strict.drc -rd input=$(abspath $<) -rd topcell=xpdr \
	  -rd report=$(abspath $(ANTENNA_BUILD))/antenna.lyrdb -rd log=$(abspath $(ANTENNA_BUILD))/antenna.log \
	  -rd threads=$(FLOW_THREADS) > $(ANTENNA_BUILD)/klayout.log 2>&1
	$(ANTENNA_COUNT) $(ANTENNA_BUILD)/antenna.lyrdb

# The counter on a report with one marker
antenna-strict-fails:
	mkdir -p $(ANTENNA_BUILD)
	$(PYTHON) flow/antenna_markers.py --write-bad $(ANTENNA_BUILD)/bad.lyrdb
	checks/expect_miss antenna_strict_markers $(ANTENNA_COUNT) $(ANTENNA_BUILD)/bad.lyrdb

# Power of the routed block by kind of cell, by part of the clock network (traced from the clock ports in the
# database) and by unit, with the flops' clock-pin share, from the files of the sign-off's power analysis of
# the workload window (build/signoff/xpdr after a sign-off run). The register-block gates are named by rtl/.
POWER_SIGNOFF ?= build/signoff/xpdr
POWER_BUILD ?= build/power
POWER_RUN ?= latest
.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(POWER_BUILD)
	rm -f $(POWER_BUILD)/breakdown.txt
	POWER_DIR=$(POWER_SIGNOFF)/power POWER_LAYOUT=$(POWER_SIGNOFF)/layout/final.odb \
	  POWER_SPEF=$(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl \
	  POWER_SPLIT=$(POWER_BUILD)/split.tsv openroad -no_splash -no_init -threads 1 -exit flow/power_split.tcl \
	  > $(POWER_BUILD)/split.log 2>&1 || (tail -5 $(POWER_BUILD)/split.log; false)
	$(PYTHON) flow/power_breakdown.py $(POWER_BUILD)/split.tsv --run "$(POWER_RUN)" --rtl rtl > $(POWER_BUILD)/breakdown.new \
	  || (cat $(POWER_BUILD)/breakdown.new; false)
	mv $(POWER_BUILD)/breakdown.new $(POWER_BUILD)/breakdown.txt
	cat $(POWER_BUILD)/breakdown.txt

# Worst setup and hold path of each mode and corner, from the timing reports of a sign-off run, for the
# records in runs/ (make worst-paths WORST_SIGNOFF=... WORST_RUN=N WORST_COMMIT=C > runs/N_worst_paths.txt)
WORST_SIGNOFF ?= build/signoff/xpdr
WORST_RUN ?= latest
WORST_COMMIT ?=
.PHONY: worst-paths
worst-paths:
	@$(PYTHON) flow/worst_paths.py $(WORST_SIGNOFF)/timing --run $(WORST_RUN) $(if $(WORST_COMMIT),--commit $(WORST_COMMIT))
