# Project checks of the targets that the sign-off command doesn't measure. Each check-NAME prints its FIGURE
# lines and fails on a miss; each check-NAME-fails runs it on a bad input and passes only when it misses.
# The netlist checks run on the routed netlist and its chain file, and fail when either is missing.
PYTHON ?= python3
CHECKS_BUILD ?= build/checks
ROUTED_NETLIST ?= build/flow/final.v
SCAN_CHAINS ?= build/flow/scan_chains.txt
CHECKS_DESIGN ?= design.json
EXPECT_MISS = checks/expect_miss
EXPECT_MISSING = checks/expect_missing

# The spare cells that a metal-only ECO wired in, which the scan, gating and spare checks take as functional cells
USED_SPARES ?=
USED = $(if $(USED_SPARES),--used $(USED_SPARES))

.PHONY: checks checks-fails four-state-rtl four-state-netlist
.PHONY: check-xcheck check-xcheck-fails check-xcheck-netlist check-xcheck-netlist-fails
.PHONY: check-gating check-gating-fails check-carrier-path check-carrier-path-fails
.PHONY: check-scan-shift check-scan-shift-fails check-power check-power-fails check-missing-inputs
.PHONY: power-standby power-full ir-sparse ir-sparse-figure ir-sparse-figure-fails
.PHONY: check-spares check-spares-fails spares-table
.PHONY: check-clock-power check-clock-power-fails check-clock-arrival check-clock-arrival-fails
.PHONY: check-clock-spans check-clock-spans-fails check-masks check-masks-fails

checks: check-xcheck check-xcheck-netlist check-gating check-carrier-path check-scan-shift check-power \
  check-clock-power check-clock-arrival check-clock-spans check-spares
checks-fails: check-xcheck-fails check-xcheck-netlist-fails check-gating-fails check-carrier-path-fails \
  check-scan-shift-fails check-power-fails check-missing-inputs ir-sparse-figure-fails \
  check-clock-power-fails check-clock-arrival-fails check-clock-spans-fails check-spares-fails check-masks-fails

# Stops a recipe when one of its inputs is missing: $(1) files, $(2) what they are
need = @for file in $(1); do [ -f "$$file" ] || { echo "checks: missing $$file ($(2))"; exit 2; }; done

# Four-state simulation through the tools' include, run by checks/xcheck
four-state-rtl:
	$(call four_state_sim,$(FOUR_STATE_LIST),$(FOUR_STATE_TOP),$(FOUR_STATE_LOG))

four-state-netlist:
	$(call four_state_sim_netlist,$(FOUR_STATE_LIST),$(FOUR_STATE_TOP),$(FOUR_STATE_LOG))

# No control output unknown after reset, on the RTL and on the routed netlist
check-xcheck:
	checks/xcheck --design $(CHECKS_DESIGN) --build $(CHECKS_BUILD)/xcheck

check-xcheck-fails:
	$(EXPECT_MISS) xcheck_unknown_controls checks/xcheck --design $(CHECKS_DESIGN) --build $(CHECKS_BUILD)/xcheck \
	  +no_core_reset

check-xcheck-netlist:
	$(call need,$(ROUTED_NETLIST),the routed netlist)
	checks/xcheck --netlist $(ROUTED_NETLIST) --build $(CHECKS_BUILD)/xcheck

check-xcheck-netlist-fails:
	$(call need,$(ROUTED_NETLIST),the routed netlist)
	$(EXPECT_MISS) xcheck_netlist_unknown_controls checks/xcheck --netlist $(ROUTED_NETLIST) \
	  --build $(CHECKS_BUILD)/xcheck +no_core_reset

# Flops behind clock gates in the routed netlist. The bad inputs are a copy that drives every gated clock from
# its source and a used-spares list with three wrong lines.
check-gating:
	$(call need,$(ROUTED_NETLIST),the routed netlist)
	$(call need,$(USED_SPARES),the used spares)
	$(PYTHON) checks/gating.py $(ROUTED_NETLIST) $(USED)

check-gating-fails:
	$(call need,$(ROUTED_NETLIST),the routed netlist)
	$(call need,$(USED_SPARES),the used spares)
	mkdir -p $(CHECKS_BUILD)
	$(PYTHON) checks/bad_inputs.py bypass-gates $(ROUTED_NETLIST) $(CHECKS_BUILD)/gates_bypassed.v
	$(EXPECT_MISS) gated_flop_pct $(PYTHON) checks/gating.py $(CHECKS_BUILD)/gates_bypassed.v $(USED)
	$(PYTHON) checks/bad_inputs.py misname-spares $(ROUTED_NETLIST) $(CHECKS_BUILD)/used_misnamed.txt $(USED)
	$(EXPECT_MISS) used_spares_unmatched $(PYTHON) checks/gating.py $(ROUTED_NETLIST) \
	  --used $(CHECKS_BUILD)/used_misnamed.txt

# Carrier frequency accumulator: no exception, one-cycle timing into F on the routed netlist, loop latency.
# The bad inputs are an SDC with a multicycle path on the NCO (caught by the SDC reading and by the timing)
# and a carrier loop with one more register on its correction.
CARRIER = $(PYTHON) checks/carrier_path.py --build $(CHECKS_BUILD)/carrier

check-carrier-path:
	$(call need,$(ROUTED_NETLIST),the routed netlist)
	$(CARRIER) --netlist $(ROUTED_NETLIST)

check-carrier-path-fails:
	$(call need,$(ROUTED_NETLIST),the routed netlist)
	mkdir -p $(CHECKS_BUILD)/carrier
	$(PYTHON) checks/bad_inputs.py multicycle constraints/func.sdc $(CHECKS_BUILD)/carrier/multicycle.sdc
	$(EXPECT_MISS) carrier_exceptions $(CARRIER) --parts sdc --sdc $(CHECKS_BUILD)/carrier/multicycle.sdc
	$(EXPECT_MISS) carrier_f_one_cycle_bits $(CARRIER) --parts timing --netlist $(ROUTED_NETLIST) \
	  --sdc $(CHECKS_BUILD)/carrier/multicycle.sdc
	$(PYTHON) checks/bad_inputs.py extra-stage rtl/carrier_loop.sv $(CHECKS_BUILD)/carrier/carrier_loop_slow.sv
	$(EXPECT_MISS) carrier_loop_latency_clocks $(CARRIER) --parts latency \
	  --carrier-loop $(CHECKS_BUILD)/carrier/carrier_loop_slow.sv

# Scan shift through every chain of the routed netlist, whose chains must still be the chain file's. The bad
# inputs are the chain file with chain 0 reversed, a netlist whose chain 0 is cut in the middle, a copy with one
# more spare flop spliced into chain 0 under a used-spares list that leaves it out, and a used-spares list with
# three wrong lines. The spliced copy must first pass under the full list, so that the miss comes from the list.
SCAN_SPLICED = $(CHECKS_BUILD)/scan_bad/spliced

check-scan-shift:
	$(call need,$(ROUTED_NETLIST) $(SCAN_CHAINS),the routed netlist and its chain file)
	$(call need,$(USED_SPARES),the used spares)
	checks/scan_shift --netlist $(ROUTED_NETLIST) --chains $(SCAN_CHAINS) --build $(CHECKS_BUILD)/scan $(USED)

check-scan-shift-fails:
	$(call need,$(ROUTED_NETLIST) $(SCAN_CHAINS),the routed netlist and its chain file)
	$(call need,$(USED_SPARES),the used spares)
	mkdir -p $(CHECKS_BUILD)/scan_bad
	$(PYTHON) checks/bad_inputs.py reverse-chain $(SCAN_CHAINS) $(CHECKS_BUILD)/scan_bad/reversed_chains.txt
	$(EXPECT_MISS) scan_chains_ok checks/scan_shift --netlist $(ROUTED_NETLIST) \
	  --chains $(CHECKS_BUILD)/scan_bad/reversed_chains.txt --build $(CHECKS_BUILD)/scan_bad/reversed $(USED)
	$(PYTHON) checks/bad_inputs.py cut-chain $(ROUTED_NETLIST) $(CHECKS_BUILD)/scan_bad/cut.v $(SCAN_CHAINS)
	$(EXPECT_MISS) scan_chains_ok checks/scan_shift --netlist $(CHECKS_BUILD)/scan_bad/cut.v \
	  --chains $(SCAN_CHAINS) --build $(CHECKS_BUILD)/scan_bad/cut $(USED)
	$(PYTHON) checks/bad_inputs.py splice-spare $(ROUTED_NETLIST) $(SCAN_CHAINS) $(SCAN_SPLICED) $(USED)
	checks/scan_shift --netlist $(SCAN_SPLICED)/final.v --chains $(SCAN_SPLICED)/scan_chains.txt \
	  --used $(SCAN_SPLICED)/used_spares.txt --build $(SCAN_SPLICED)/full_list
	$(EXPECT_MISS) scan_chains_ok checks/scan_shift --netlist $(SCAN_SPLICED)/final.v \
	  --chains $(SCAN_SPLICED)/scan_chains.txt --used $(SCAN_SPLICED)/used_spares_flop_left_out.txt \
	  --build $(SCAN_SPLICED)/flop_left_out
	$(PYTHON) checks/bad_inputs.py misname-spares $(ROUTED_NETLIST) $(CHECKS_BUILD)/scan_bad/used_misnamed.txt $(USED)
	$(EXPECT_MISS) used_spares_unmatched checks/scan_shift --netlist $(ROUTED_NETLIST) --chains $(SCAN_CHAINS) \
	  --used $(CHECKS_BUILD)/scan_bad/used_misnamed.txt --build $(CHECKS_BUILD)/scan_bad/misnamed

# Spare islands in the routed DEF: their share of the standard-cell area, the farthest register from an island,
# each island's mix and ties, open outputs, and no spare flop on a chain. The bad inputs are a DEF that lacks its
# most isolated island, so that registers lie far from the rest, a chain file with one more spare flop under a
# used-spares list that leaves it out, and a used-spares list with three wrong lines. spares-table writes the
# islands' table for the integration notes.
ROUTED_DEF ?= build/flow/final.def
SPARES = $(PYTHON) checks/spares.py --chains $(SCAN_CHAINS)
SPARES_SPLICED = $(CHECKS_BUILD)/spares_bad

check-spares:
	$(call need,$(ROUTED_DEF) $(SCAN_CHAINS),the routed DEF and its chain file)
	$(call need,$(USED_SPARES),the used spares)
	$(SPARES) --def $(ROUTED_DEF) $(USED)

check-spares-fails:
	$(call need,$(ROUTED_DEF) $(SCAN_CHAINS),the routed DEF and its chain file)
	$(call need,$(ROUTED_NETLIST) $(USED_SPARES),the routed netlist and the used spares)
	mkdir -p $(CHECKS_BUILD)
	$(PYTHON) checks/bad_inputs.py drop-island $(ROUTED_DEF) $(CHECKS_BUILD)/island_dropped.def
	$(EXPECT_MISS) spare_register_distance_um $(SPARES) --def $(CHECKS_BUILD)/island_dropped.def $(USED)
	$(PYTHON) checks/bad_inputs.py splice-spare $(ROUTED_NETLIST) $(SCAN_CHAINS) $(SPARES_SPLICED) $(USED)
	$(PYTHON) checks/spares.py --chains $(SPARES_SPLICED)/scan_chains.txt --def $(ROUTED_DEF) \
	  --used $(SPARES_SPLICED)/used_spares.txt
	$(EXPECT_MISS) spare_flops_on_chains $(PYTHON) checks/spares.py --chains $(SPARES_SPLICED)/scan_chains.txt \
	  --def $(ROUTED_DEF) --used $(SPARES_SPLICED)/used_spares_flop_left_out.txt
	$(PYTHON) checks/bad_inputs.py misname-spares $(ROUTED_DEF) $(SPARES_SPLICED)/used_misnamed.txt $(USED)
	$(EXPECT_MISS) used_spares_unmatched $(SPARES) --def $(ROUTED_DEF) --used $(SPARES_SPLICED)/used_misnamed.txt

spares-table:
	$(call need,$(ROUTED_DEF) $(SCAN_CHAINS),the routed DEF and its chain file)
	$(SPARES) --def $(ROUTED_DEF) --write-table doc/spares_table.rst

# Standby and full-load power from the sign-off's power analysis of the routed layout, each over its window of
# the standby run (signoff/xpdr_window_standby.toml and _full.toml). The two runs can go side by side (make -j 2).
# SIGNOFF_CONFIG, SIGNOFF_LAYOUT and SIDE_PREFIX choose the configuration, its routed DEF and the report folders.
SIGNOFF_CONFIG ?= signoff/xpdr.toml
SIGNOFF_LAYOUT ?= build/flow/final.def
SIDE_PREFIX ?= build/signoff_
POWER_WINDOWS = standby full
POWER_REPORTS = $(POWER_WINDOWS:%=$(SIDE_PREFIX)%/report.json)
POWER_INPUTS = $(SIGNOFF_CONFIG) $(CHECKS_DESIGN) $(wildcard $(SIGNOFF_LAYOUT) tb/* tests/cases/standby/*)
POWER_THREADS ?= 4

power-standby: $(SIDE_PREFIX)standby/report.json
power-full: $(SIDE_PREFIX)full/report.json

$(POWER_REPORTS): $(SIDE_PREFIX)%/report.json: signoff/xpdr_window_%.toml $(POWER_INPUTS)
	$(call need,$(SIGNOFF_LAYOUT),the routed layout)
	signoff run $(SIGNOFF_CONFIG) --only power -D window=$* -j $(POWER_THREADS) --out $(SIDE_PREFIX)$*

check-power: $(POWER_REPORTS)
	$(PYTHON) checks/power.py --standby $(SIDE_PREFIX)standby/report.json --full $(SIDE_PREFIX)full/report.json \
	  --layout-dir $(dir $(SIGNOFF_LAYOUT))

# The bad input swaps the two windows
check-power-fails: $(POWER_REPORTS)
	$(EXPECT_MISS) standby_share_pct $(PYTHON) checks/power.py --standby $(SIDE_PREFIX)full/report.json \
	  --full $(SIDE_PREFIX)standby/report.json --layout-dir $(dir $(SIGNOFF_LAYOUT))

# Every netlist check, the power check and the mask comparison stop with the name of a missing input, both at
# the make target and in the script
MISSING = $(CHECKS_BUILD)/missing
WITHOUT = $(MAKE) --no-print-directory -f tools/tools.mk -f checks/checks.mk CHECKS_BUILD=$(MISSING)

check-missing-inputs:
	mkdir -p $(MISSING)
	$(EXPECT_MISSING) $(MISSING)/final.v $(WITHOUT) check-xcheck-netlist ROUTED_NETLIST=$(MISSING)/final.v
	$(EXPECT_MISSING) $(MISSING)/final.v $(WITHOUT) check-gating ROUTED_NETLIST=$(MISSING)/final.v
	$(EXPECT_MISSING) $(MISSING)/final.v $(WITHOUT) check-carrier-path ROUTED_NETLIST=$(MISSING)/final.v
	$(EXPECT_MISSING) $(MISSING)/final.v $(WITHOUT) check-scan-shift ROUTED_NETLIST=$(MISSING)/final.v
	$(EXPECT_MISSING) $(MISSING)/chains.txt $(WITHOUT) check-scan-shift SCAN_CHAINS=$(MISSING)/chains.txt
	$(EXPECT_MISSING) $(MISSING)/final.v checks/xcheck --netlist $(MISSING)/final.v --build $(MISSING)
	$(EXPECT_MISSING) $(MISSING)/final.v $(PYTHON) checks/gating.py $(MISSING)/final.v
	$(EXPECT_MISSING) $(MISSING)/final.v $(CARRIER) --parts timing --netlist $(MISSING)/final.v
	$(EXPECT_MISSING) $(MISSING)/chains.txt checks/scan_shift --netlist $(ROUTED_NETLIST) \
	  --chains $(MISSING)/chains.txt --build $(MISSING)
	$(EXPECT_MISSING) $(MISSING)/report.json $(PYTHON) checks/power.py --standby $(MISSING)/report.json \
	  --full $(MISSING)/report.json
	$(EXPECT_MISSING) $(MISSING)/used_spares.txt $(WITHOUT) check-scan-shift USED_SPARES=$(MISSING)/used_spares.txt
	$(EXPECT_MISSING) $(MISSING)/used_spares.txt $(WITHOUT) check-gating USED_SPARES=$(MISSING)/used_spares.txt
	$(EXPECT_MISSING) $(MISSING)/used_spares.txt $(WITHOUT) check-spares USED_SPARES=$(MISSING)/used_spares.txt
	$(EXPECT_MISSING) $(MISSING)/used_spares.txt $(PYTHON) checks/gating.py $(ROUTED_NETLIST) \
	  --used $(MISSING)/used_spares.txt
	$(EXPECT_MISSING) $(MISSING)/final.gds $(WITHOUT) check-masks MASK_NEW=$(MISSING)/final.gds
	$(EXPECT_MISSING) $(MISSING)/final.gds $(MASK_DIFF) --old $(MISSING)/final.gds --new $(MASK_OLD)
	$(EXPECT_MISSING) $(MISSING)/final.gds $(MASK_DIFF) --old $(MASK_OLD) --new $(MISSING)/final.gds
	$(EXPECT_MISSING) $(MISSING)/layers.lyp $(MASK_DIFF) --old $(MASK_OLD) --new $(MASK_OLD) \
	  --layer-names $(MISSING)/layers.lyp

# Static IR drop at a sparser chip feed, by default TopMetal2 rails of each net every 200 um (IR_FEED = ends
# feeds the straps at their ends alone), by the sign-off's own analysis; its limit is the specification's 3%
IR_FEED ?= 200um
IR_SPARSE_REPORT = $(SIDE_PREFIX)ir_$(IR_FEED)/report.json

ir-sparse: $(IR_SPARSE_REPORT)

$(IR_SPARSE_REPORT): signoff/xpdr_feed_$(IR_FEED).toml $(POWER_INPUTS)
	$(call need,$(SIGNOFF_LAYOUT),the routed layout)
	signoff run $(SIGNOFF_CONFIG) --only ir -D feed=$(IR_FEED) -j $(POWER_THREADS) --out $(SIDE_PREFIX)ir_$(IR_FEED)

ir-sparse-figure: $(IR_SPARSE_REPORT)
	$(PYTHON) checks/ir_figure.py $(IR_SPARSE_REPORT) $(IR_FEED)

ir-sparse-figure-fails: $(IR_SPARSE_REPORT)
	mkdir -p $(CHECKS_BUILD)
	$(PYTHON) checks/bad_inputs.py failed-ir $(IR_SPARSE_REPORT) $(CHECKS_BUILD)/ir_failed.json
	$(EXPECT_MISS) ir_drop_pct_$(IR_FEED) $(PYTHON) checks/ir_figure.py $(CHECKS_BUILD)/ir_failed.json $(IR_FEED)

# Clock network goals: the clock buffers' power on the power breakdown of the sign-off in build/signoff/xpdr
# (make power-breakdown), the mean register arrival of each clock at the slow corner in the flow's clock report
# of the routed database, and the spans of the inferred gates' groups in the routed DEF
CLOCK_BREAKDOWN ?= $(or $(POWER_BUILD),build/power)/breakdown.txt
CLOCK_REPORT ?= build/flow/final_clocks.rpt
CLOCK_DEF ?= build/flow/final.def

check-clock-power: power-breakdown
	$(call need,$(CLOCK_BREAKDOWN),the power breakdown)
	$(PYTHON) checks/clock_power.py $(CLOCK_BREAKDOWN)

check-clock-power-fails: power-breakdown
	$(call need,$(CLOCK_BREAKDOWN),the power breakdown)
	mkdir -p $(CHECKS_BUILD)
	$(PYTHON) checks/bad_inputs.py clock-power-over $(CLOCK_BREAKDOWN) $(CHECKS_BUILD)/clock_power_over.txt
	$(EXPECT_MISS) clock_buffer_mw $(PYTHON) checks/clock_power.py $(CHECKS_BUILD)/clock_power_over.txt

# The clock power check on a power analysis of its own of the layout in build/flow, for the planted faults
# that change the clock network
OWN_POWER = build/signoff_own_power

.PHONY: check-clock-power-own
check-clock-power-own:
	$(call need,build/flow/final.def,the routed layout)
	signoff run $(SIGNOFF_CONFIG) --only power -j $(POWER_THREADS) --out $(OWN_POWER)
	$(MAKE) --no-print-directory check-clock-power POWER_SIGNOFF=$(OWN_POWER) POWER_BUILD=build/power_own

check-clock-arrival:
	$(call need,$(CLOCK_REPORT),the flow's clock report of the routed database)
	$(PYTHON) checks/clock_arrival.py $(CLOCK_REPORT)

check-clock-arrival-fails:
	$(call need,$(CLOCK_REPORT),the flow's clock report of the routed database)
	mkdir -p $(CHECKS_BUILD)
	$(PYTHON) checks/bad_inputs.py raise-arrival $(CLOCK_REPORT) $(CHECKS_BUILD)/clocks_raised.rpt
	$(EXPECT_MISS) clock_arrival_slow_core_clk_ns $(PYTHON) checks/clock_arrival.py $(CHECKS_BUILD)/clocks_raised.rpt

check-clock-spans:
	$(call need,$(CLOCK_DEF),the routed DEF)
	$(PYTHON) checks/clock_spans.py --def $(CLOCK_DEF)

# The bad DEF moves one register of the group with the tightest limit 50 um past that limit
check-clock-spans-fails:
	$(call need,$(CLOCK_DEF),the routed DEF)
	mkdir -p $(CHECKS_BUILD)
	$(PYTHON) checks/bad_inputs.py spread-group $(CLOCK_DEF) $(CHECKS_BUILD)/group_spread.def
	$(EXPECT_MISS) clock_gate_span_violations $(PYTHON) checks/clock_spans.py --def $(CHECKS_BUILD)/group_spread.def

# Masks that differ between release 1.3's GDS and the ECO's, each layer as the XOR of its flattened shapes. It
# fails when a mask outside MASK_ALLOWED differs, and writes the list of changed masks for the integration notes.
# The bad inputs are a copy of the later GDS (of the earlier one while there is none) with one more Metal5 shape,
# and a truncated copy.
MASK_OLD ?= build/flow/final.gds
MASK_NEW ?= $(or $(ECO_BUILD),build/eco)/final.gds
MASK_LIST ?= $(CHECKS_BUILD)/masks_changed.rst
MASK_ALLOWED ?= Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
MASK_THREADS ?= 4
MASK_DIFF = $(PYTHON) checks/mask_diff.py --allowed $(MASK_ALLOWED) --threads $(MASK_THREADS)
MASK_BAD_BASE = $(or $(wildcard $(MASK_NEW)),$(MASK_OLD))

check-masks:
	$(call need,$(MASK_OLD) $(MASK_NEW),the two releases' GDS)
	mkdir -p $(dir $(MASK_LIST))
	$(MASK_DIFF) --old $(MASK_OLD) --new $(MASK_NEW) --write $(MASK_LIST)

check-masks-fails:
	$(call need,$(MASK_OLD),the earlier release's GDS)
	mkdir -p $(CHECKS_BUILD)/masks
	$(PYTHON) checks/bad_inputs.py extra-shape $(MASK_BAD_BASE) $(CHECKS_BUILD)/masks/metal5_added.gds
	$(EXPECT_MISS) masks_changed_not_allowed $(MASK_DIFF) --old $(MASK_OLD) \
	  --new $(CHECKS_BUILD)/masks/metal5_added.gds
	head -c 100000 $(MASK_OLD) > $(CHECKS_BUILD)/masks/truncated.gds
	@if $(MASK_DIFF) --old $(MASK_OLD) --new $(CHECKS_BUILD)/masks/truncated.gds; then \
	  echo "check-masks-fails: the comparison passed on a truncated GDS"; exit 1; fi
	rm -f $(CHECKS_BUILD)/masks/metal5_added.gds $(CHECKS_BUILD)/masks/truncated.gds
