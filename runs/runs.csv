run,date,commit,stage_reached,wns_ns,tns_ns,hold_wns_ns,overflow,drc_count,cell_area_um2,note,record
01_first_synthesis_lanes26,2026-12-20,3fb6423,synthesis,,,,,,813575,"LANES = 26: 54,914 cells, 7,624 flops; correlator and demodulator RTL still in rework",01_lanes.rst
02_lanes10,2026-12-20,6e0e8fd,placement,-2.30,-1232.53,,0.0995,,770299,"LANES = 10: 50,461 cells, 7,564 flops; placed without timing repair; worst paths in the correlator lanes",01_lanes.rst
03_place_repair,2026-12-20,9a958b1,placement,0.49,0.00,-0.46,,,928583,"repair stage after the stitch, slow corner, placement estimates; hold misses are SRAM inputs before the tree; flow of 9a958b1 without port buffers and corner capacitance",03_place_repair.rst
04_clock_balance,2026-12-20,9a958b1,clock tree,0.446,0.00,0.051,,,954367,axi_clk delayed by 8 sg13g2_buf_2 to core_clk's mean arrival (1.649 and 1.668 ns slow); a single delay cell left axi_clk 66 ps late at the fast corner; flow figures with placement estimates,04_clock_balance.rst
05_first_route,2026-12-20,9a958b1,gds,-0.351,-0.397,0.041,0,0,956773,"sign-off figures; flow's own extraction read +0.143; sign-off's 1.12 slow capacitance and 56 ports without buffers; DRC count is the router's, KLayout DRC not run",05_first_route.rst
06_corner_rc,2026-12-20,9a958b1,gds,0.292,0.00,0.057,0,0,968999,"sign-off slack, electrical and clocks pass; flow +0.290 and +0.058; estimates and extraction scaled per corner, buffers at ports; KLayout DRC, LVS and IR not run",05_first_route.rst
07_clock_gating,2026-12-20,6305071,signoff,0.689,0.00,0.042,0,0,917341,"958 inferred clock gates, 37,741 cells; full sign-off without the bench: timing, layout, DRC, LVS, IR (0.071% with 100 um TopMetal2 feed), equivalence pass; structure, rtl, crossings, sdc and exceptions mended in the configuration and RTL and passed on a second run",07_clock_gating.rst
08_full_signoff,2026-12-20,ecf6b06,signoff,0.402,0.00,0.061,0,0,924112,"first full sign-off with the bench: 28 checks pass, mutants 83.3% (25 of 30, 85% needed); coverage 98.6% lines and 97.5% branches; RTL freeze, outline 1723.2 x 1232.28 um die",08_full_signoff.rst
09_full_signoff_bench_checks,2026-12-20,828096b,signoff,0.402,0.00,0.061,0,0,924112,"whole sign-off with the bench's new checks: 29 checks pass, mutants 96.7% and 90%; only record failed, on two new bench figures not yet in runs/signoff.csv, since recorded",09_full_signoff.rst
10_signoff_pass,2026-12-20,6766737,signoff,0.402,0.00,0.061,0,0,924112,"whole sign-off of the layout of run 08 with the recorded bench figures: SIGNOFF PASS, 30 checks pass",10_signoff_pass.rst
08a_first_bench,2026-12-20,2bc88c7,bench,,,,,,,"first full run of the nine bench runs: 4 passed; zero correlation banks, frozen mod_range_chip and a demodulator overrun from unit clocks gated off in reset; 9 of 9 after 66b1728",08a_first_bench.rst
11_grid_diodes,2026-12-20,26f1853,signoff,0.442,0.00,0.054,0,0,923885,Metal5 straps east-west over the core and a diode at each of the 96 inputs that drive a gate; sign-off without the bench: 22 checks pass; IR 0.061% at the 100 um feed,11_grid_diodes.rst
11a_ir_200um,2026-12-20,26f1853,signoff,,,,,,,IR drop of run 11's layout with the chip's rails every 200 um: 0.067% (0.81 mV),11a_ir_200um.rst
11b_ir_ends,2026-12-21,be70a80,signoff,,,,,,,IR drop of run 11's layout with each strap fed only at its two ends: 0.292% (3.51 mV),11a_ir_200um.rst
13_antenna_strict,2026-12-21,5c3b5e7,gds,,,,,,,the kit's antenna deck made stricter (a diode protects only the layers that join it) on run 11's GDS: 0 markers in 31 rules,13_antenna_strict.rst
14_clean_signoff,2026-12-21,5b164ce,signoff,0.442,0.00,0.054,0,0,923885,"make signoff --record from a clean checkout, empty build folder: layout identical to run 11, SIGNOFF PASS (29 checks), own checks and views pass; 62 minutes",14_clean_signoff.rst
12_drc_extra_density,2026-12-21,26f1853,gds,,,,,,,"DRC of run 11's GDS with the kit's main, extra and density rules: main and extra 0 markers; density 56 markers in 12 minimum-density rules, the block carrying no fill",12_drc_extra_density.rst
15_release_signoff,2026-12-21,a98f989,signoff,0.442,0.00,0.054,0,0,923885,"make signoff from a clean checkout of the release commit: layout identical, SIGNOFF PASS (30 checks, record within 2%), own checks, views and IR at 200 um pass; 46 minutes",15_release_signoff.rst
16_release,2026-12-21,a98f989,signoff,0.442,0.00,0.054,0,0,923885,"signoff run --release after run 15 in the same checkout: SIGNOFF PASS (31 checks), 12 of 12 planted faults caught",15_release_signoff.rst
11_try1_metal5_wide,2026-12-20,037d815,power grid,,,,,,,"failed: Metal5 straps 2.0 um and then 1.8 um wide blocked rails' via stacks to TopMetal1; channel repair failed (PDN-0179, 30 and 31 channels)",11_try1_metal5_wide.rst
11_try2_metal5_offset,2026-12-20,037d815,route,0.484,0.00,0.068,0,684,,failed: Metal5 straps 1.4 um wide but centred 1.19 um above a rail; 684 Metal5 spacing markers left by the router on the supply nets,11_try2_metal5_offset.rst
13_try1_antenna_paths,2026-12-21,26f1853,gds,,,,,,,"failed: the stricter antenna deck ran 23 minutes but wrote no report, KLayout taking the relative report path from the GDS's folder; the counter failed on the missing report",13_antenna_strict.rst
16a_throughput_fault,2026-12-21,19d7fa2,bench,,,,,,,bench workload run with the planted sample-skipping correlator: FIGURE clocks_per_sample 16 against 8,16a_throughput_fault.rst
17_mutant_proof,2026-12-21,7014903,rtl proof,,,,,,,"make prove: the hold-valid mutant proved to change no output (PDR, 122 s, invariant of 4412 clauses); make prove-fails: counterexample in frame 2 on a copy that differs at the ports",17_mutant_proof.rst
17_try1_outputs_only,2026-12-21,50fe14f,rtl proof,,,,,,,"failed: miter with outputs and tracked word only, ten separate properties; PDR past frame 250 without an answer, stopped",17_mutant_proof.rst
17_try2_separate_invariants,2026-12-21,50fe14f,rtl proof,,,,,,,"failed: invariants added as separate properties, each proved alone; stopped after five minutes without an answer",17_mutant_proof.rst
17_try3_induction_cex,2026-12-21,50fe14f,rtl proof,,,,,,,"failed: one conjunction; one-step induction of the word-level design gave a counterexample (hold_phase out of range in the first slots), mended in the invariants",17_mutant_proof.rst
17a_equivalence_attempt,2026-12-21,7014903,rtl equivalence,,,,,,,"failed: sequential equivalence of the dump engine and banks against the changed copy ended with no answer at its 1200 s budget (exit 2), by hand and by make hold-valid-equivalence; the proof stands in",17_mutant_proof.rst
18_power_split,2026-12-21,7fa5b04,sign-off power,,,,,,,"release 1.0's power split by kind and unit, flops into clock-pin (19.03 mW) and data (12.79 mW) power; no change",18_power_split.rst
19_e1_no_ndr,2026-12-21,7fa5b04,clock tree,0.321,0.00,0.054,,,,"tree trial on the 1.0 placement: no non-default rule; estimate 63.13 mW, unchanged",19_gate_groups_and_tree.rst
19_e2_small_cells,2026-12-21,7fa5b04,clock tree,0.495,0.00,0.050,,,,"tree trial: buf_2 leaves, cells up to buf_8; estimate 61.42 mW, 4073 clock cells; kept",19_gate_groups_and_tree.rst
19_e3_no_gate_trees,2026-12-21,7fa5b04,clock tree,-1.781,-93.45,0.054,,,,"failed: no tree behind inferred gates; core clock spread 3.6 ns, edges up to 1.4 ns",19_gate_groups_and_tree.rst
19_e4_buf2_buf4,2026-12-21,7fa5b04,clock tree,0.102,0.00,0.050,,,,"failed: buf_2 and buf_4 only; estimate 63.36 mW, insertion 3.70 ns",19_gate_groups_and_tree.rst
19_e5_trees_over_40um,2026-12-21,7fa5b04,clock tree,-1.300,-44.99,0.047,,,,"failed: trees only behind gates whose registers span over 40 um; spread 3.9 ns",19_gate_groups_and_tree.rst
19_e6_gates_moved,2026-12-21,7fa5b04,clock tree,0.462,0.00,0.051,,,,"gates moved to the median of their registers; estimate 61.30 mW, no gain; not kept",19_gate_groups_and_tree.rst
19_e7_recover_power,2026-12-21,7fa5b04,clock tree,0.144,0.00,0.050,,,,"power-recovery pass after the repair; 0.2 mW for 0.35 ns of setup slack; not kept",19_gate_groups_and_tree.rst
19_gate_groups_tree,2026-12-21,2bc97ca,route,0.285,0.00,0.001,,,,"1.0 RTL, at most 8 registers a gate, small-cell trees: 57.33 mW (sign-off power only)",19_gate_groups_and_tree.rst
20_try1_rtl_and,2026-12-21,2bc97ca,synthesis,,,,,,,"failed: AND of sum and pass written in the RTL; synthesis removed it, netlist equal to 1.0's",20_lane_isolation_and_skew.rst
20_lane_isolation,2026-12-21,2bc97ca,route,0.282,0.00,0.053,,,,"1.0 RTL with library AND cells before the lane accumulators: 56.09 mW; lanes' flops 13.42 to 6.44 mW, clock tree grew to 14.88 mW",20_lane_isolation_and_skew.rst
20a_skew_limits,2026-12-21,2bc97ca,clock tree,0.426,0.00,0.050,,,,"skew limit 0.15/0.25/0.35 ns on run 20's placement: estimates 58.03/54.98/55.06 mW; 0.25 kept",20_lane_isolation_and_skew.rst
21_draft_signoff,2026-12-21,d9936c5,sign-off,0.481,0.00,0.055,,0,952564,"draft RTL of the whole plan with the lane isolation: 43.26 mW, every sign-off check but record passes; first layout missed fast hold by 0.007 ns and had a fanout of 9; the placed-floorplan check failed in CI on 55.55% starting utilization",21_draft_signoff.rst
22_record_attempt,2026-12-21,9a09669,sign-off,0.633,0.00,0.055,,0,918970,"first record run of the release 1.1 design: 49.42 mW, every check but electrical passes; the axi_clk delay chain's last net had 9 loads (two clock gates at the tree's root); mutants 30 of 30 and 18 of 20",22_record_attempt.rst
22a_mutant_91,2026-12-21,9a09669,proof,,,,,,,"surviving mutant 91 (core bridge result_error): the register port's unit bench passes on a copy with it; a PDR proof of the register block against the copy gave no answer in 1,200 s; stays open",22a_mutant_91.rst
23_record_signoff,2026-12-21,9993a2a,sign-off,0.285,0.00,0.055,,0,917252,"record run of the release 1.1 design, clean checkout: SIGNOFF PASS, 49.27 mW (clock network 12.95 mW), 99.13% of flops gated, standby 4.90%; figures written to runs/signoff.csv",23_record_signoff.rst
23a_layout_extras,2026-12-21,9993a2a,sign-off,,,,,,,"on run 23's layout: IR drop fed only at the straps' ends 0.24% (2.85 mV); the stricter antenna deck 0 markers; main and extra DRC rules 0 markers, density 56 minimum-density markers (no fill)",23a_layout_extras.rst
24_release_signoff,2026-12-21,7be8369,sign-off,0.285,0.00,0.055,,0,917252,"release 1.1: make signoff on a clean checkout, SIGNOFF PASS with the record; DEF equal to run 23's",24_25_release_signoff.rst
25_release_bars,2026-12-21,7be8369,sign-off,0.285,0.00,0.055,,0,917252,"release 1.1: signoff run --release, SIGNOFF PASS, 12 of 12 faults caught",24_25_release_signoff.rst
26_mutant_91_bridge,2026-12-21,2aff100,rtl proof,,,,,,,"mutant 91 proved to change no output: the core bridge against the copy, result_error compared only with result_valid, proved by PDR in 0.3 s (invariant of 404 clauses); the AXI slave takes result_error only with result_valid, proved in 8.8 s (1,920 clauses); make prove-bridge-fails: counterexamples in frames 2 and 8 on copies that differ where compared",26_mutant_91_bridge.rst
27_eco_trials,2026-12-21,98f11c2,ECO and route,0.304,0.00,0.052,,,,"release 1.2 ECO on release 1.1's database, six trials of the ECO stage: placement by relaxation, choices by place, start cells and nets held in repair, tap buffers; +0.036 to +0.304 ns of setup in the flow's own timing; trial f moves no start cell or pin",27_eco_trials.rst
28_eco_signoff_physical,2026-12-21,98f11c2,sign-off,0.288,0.00,0.056,,0,919630,"ECO layout: 22 of 23 layout and timing checks pass, equivalence and frozen among them; electrical fails on tc_ready meeting a new gate with no buffer; 49.30 mW",28_eco_signoff_physical.rst
29_eco_signoff_physical,2026-12-21,2e8ffbe,sign-off,0.287,0.00,0.056,,0,919792,"ECO layout after the tc_ready fix: all 23 layout and timing checks pass (bench not run); 267 cells added, 84 removed, none moved or resized; 49.30 mW",29_eco_signoff_physical.rst
30_eco_record,2026-12-21,cf33176,sign-off,0.287,0.00,0.056,,0,919792,"release 1.2 candidate, ECO configuration with --record: SIGNOFF PASS, 31 checks; mutants 30 of 30 and 18 of 20; 49.30 mW; 267 cells added",30_eco_record.rst
31_release12_first,2026-12-21,46fa20b,sign-off,0.287,0.00,0.056,,0,919792,"make signoff on a clean checkout: SIGNOFF PASS for xpdr (30 checks) and xpdr-eco1 (32); the ECO's standby power check could not run (it looked for release 1.1's layout); DEFs equal to release 1.1's and run 30's",31_36_release_signoff.rst
32_release12_first_bars,2026-12-21,46fa20b,sign-off,,,,,,,"release run of 46fa20b, stopped after 23 passing checks once 46fa20b was superseded",31_36_release_signoff.rst
33_release12_second,2026-12-21,358ba42,sign-off,0.287,0.00,0.056,,0,919792,"make signoff on a clean checkout: both configurations SIGNOFF PASS, every project check of both releases passes",31_36_release_signoff.rst
34_release12_second_bars,2026-12-21,358ba42,sign-off,0.287,0.00,0.056,,0,919792,"release run: 32 checks pass, faults 13 of 15 (the G2 patch no longer applied; a release 1.1 fault judged by the ECO's bench, which reads the patched copy); SIGNOFF FAIL",31_36_release_signoff.rst
35_release12_signoff,2026-12-21,4ca7b22,sign-off,0.287,0.00,0.056,,0,919792,"release 1.2: make signoff on a clean checkout, both configurations SIGNOFF PASS with every project check and the views; DEFs equal to release 1.1's and run 30's",31_36_release_signoff.rst
36_release12_bars,2026-12-21,4ca7b22,sign-off,0.287,0.00,0.056,,0,919792,"release 1.2: signoff run signoff/xpdr_eco1.toml --release, SIGNOFF PASS, 33 checks, 3 of 3 faults caught",31_36_release_signoff.rst
36a_ci_fold,2026-12-22,b8af62d,synthesis,,,,,,,"landing checks of the folded sources: 10 of 12 steps, the bridge proofs' miters no longer built (fixed in b4800c6)",36a_fold_landing.rst
37_clock_trials,2026-12-22,b8af62d,route,0.656,0.00,,,0,,"trials of the planned clock network on one placed database of the folded sources (flow figures): 14i draws 6.92 mW of clock buffers and inverters and 46.21 mW in all, mean arrival 1.736 and 1.597 ns",37_clock_trials.rst
38_release13_record,2026-12-22,0696db4,sign-off,0.411,0.00,0.049,,0,909648,"signoff run --record on the release 1.3 candidate's layout: SIGNOFF PASS, 29 checks, 46.21 mW; stricter antenna deck 0 markers",38_43_release_signoff.rst
38a_release13_extras,2026-12-22,0696db4,sign-off,,,,,56,,"run 38's layout: stricter antenna deck 0 markers; full DRC deck set: main and extra rules 0 markers, 56 minimum-density markers in 12 rules (no fill)",38_43_release_signoff.rst
39_release13_signoff,2026-12-22,cc8679c,sign-off,0.411,0.00,0.049,,0,909648,"release 1.3: make signoff on a clean checkout, SIGNOFF PASS, 30 checks, every project check and the views pass; DEF equal to run 38's",38_43_release_signoff.rst
40_release13_bars,2026-12-22,cc8679c,sign-off,0.411,0.00,0.049,,0,909648,"release 1.3: signoff run signoff/xpdr.toml --release on a clean checkout, SIGNOFF PASS, 31 checks, 13 of 13 faults caught",38_43_release_signoff.rst
41_release13_signoff,2026-12-22,aa218e6,sign-off,0.411,0.00,0.049,,0,909648,"release 1.3: make signoff on a clean checkout, SIGNOFF PASS, 30 checks, every project check and the views pass; DEF equal to run 38's",38_43_release_signoff.rst
42_release13_bars_disk,2026-12-22,aa218e6,sign-off,0.411,0.00,0.049,,0,909648,"release run: 30 checks pass, faults 11 of 15 caught: the disk filled under the fault copies and four unit benches failed to build",38_43_release_signoff.rst
43_release13_bars,2026-12-22,aa218e6,sign-off,0.411,0.00,0.049,,0,909648,"release 1.3: signoff run signoff/xpdr.toml --release on a clean checkout, SIGNOFF PASS, 31 checks, 15 of 15 faults caught",38_43_release_signoff.rst
44_eco_trials,2026-12-22,30fd1e8,eco stage,0.411,0.00,0.049,,0,909648,"release 1.4: the ECO's patch, stage, routing session (four trials) and splice on release 1.3's routed database; trial D passed 23 checks of the ECO's configuration with --only, before the bench patch",44_eco_trials.rst
45_release14_record,2026-12-22,f531fa9,sign-off,0.411,0.00,0.049,,0,909648,"release 1.4: signoff run signoff/xpdr_eco2.toml --record, SIGNOFF PASS, 30 checks; 0 cells added, moved, resized or removed, 36 nets rerouted, 46.212 mW",45_51_release14_signoff.rst
46_release14_signoff,2026-12-22,eb9a5f6,sign-off,0.411,0.00,0.049,,0,909648,"make signoff on a clean checkout: SIGNOFF PASS for xpdr (30 checks) and xpdr-eco2 (31 checks), every project check and the views of both releases pass",45_51_release14_signoff.rst
47_release14_bars_faults,2026-12-22,eb9a5f6,sign-off,0.411,0.00,0.049,,0,909648,"release run: 31 checks pass, faults refused all three ECO fault patches, whose first lines did not name them as deliberate test bugs",45_51_release14_signoff.rst
48_release14_bars_cut,2026-12-22,30fcbf0,none,,,,,,,"release run: cut off when its machine stopped; no verdict",45_51_release14_signoff.rst
49_release14_signoff,2026-12-22,30fcbf0,sign-off,0.411,0.00,0.049,,0,909648,"release 1.4: make signoff on a clean checkout, SIGNOFF PASS for xpdr (30 checks) and xpdr-eco2 (31 checks), every project check and the views of both releases pass; release 1.3's DEF equal to run 41's, the ECO's DEF equal to run 50's",45_51_release14_signoff.rst
50_release14_bars,2026-12-22,30fcbf0,sign-off,0.411,0.00,0.049,,0,909648,"release 1.4: signoff run signoff/xpdr_eco2.toml --release on a clean checkout, SIGNOFF PASS, 32 checks, 3 of 3 faults caught",45_51_release14_signoff.rst
51_eco_variants,2026-12-22,47ba908,bench,,,,,,,"make eco-bench-variants: the chip_polarity run failed on release 1.3's RTL and on all six wrong RTL variants",45_51_release14_signoff.rst
52_release14_signoff_variants,2026-12-22,4bee603,sign-off,0.411,0.00,0.049,,0,909648,"make signoff on a clean checkout: SIGNOFF PASS for xpdr (30 checks) and xpdr-eco2 (31 checks), every project check and the views of both releases pass; the chip_polarity run failed on release 1.3's RTL and all six wrong variants; the ECO's IR drop at the 200 um feed 0.098%; the ECO's views step made release 1.3's stages again in the ECO's folder (same DEF)",52_53_release14_checks.rst
53_release14_extras,2026-12-22,4bee603,sign-off,,,,,56,,"release 1.4's GDS: stricter antenna deck 0 markers; straps fed at their ends 0.227% (release 1.3's layout the same); full DRC deck set: main and extra rules 0 markers, 56 minimum-density markers in 12 rules (no fill)",52_53_release14_checks.rst
54_ci_landing,2026-12-23,2569c19,placement,,,,,,,"landing checks (.ci/run) from a clean clone with an empty home: 14 of 14 pass in 36 minutes on a quiet machine, over the about 20 minutes asked (bf2c4ed 37 and 4bee603 34 minutes beside other runs)",52_53_release14_checks.rst
55_release15_trials,2026-12-23,76ef80e,sign-off,0.243,0.00,0.049,,0,918417,"release 1.5's ECO stage from a 472-cell patch at -3.19 ns to 911 new cells at +0.243 ns; the patched bench fails lock, reset_core, tc_level and snapshot on release 1.4's RTL and passes all twelve runs on release 1.5's",55_59_release15.rst
56a_release15_bench_refused,2026-12-23,02319a6,sign-off,,,,,,,"make signoff from a clean clone and signoff --record: the design check failed on 53 places where the patched bench reached inside the design (the SRAM pins); both stopped, the bench mended in 76ef80e",55_59_release15.rst
56b_release15_signoff_error,2026-12-23,48c6c7a,sign-off,,,,,,,"make signoff from a clean clone: SIGNOFF ERROR, a leftover process of run 56a had written into the sign-off folder; started again as run 56 at 5ed38c7",55_59_release15.rst
56_release15_signoff,2026-12-23,5ed38c7,sign-off,0.243,0.00,0.049,,0,918417,"release 1.5: make signoff on a clean checkout, SIGNOFF PASS for xpdr-eco3 (31 checks), every project check and the views pass; DEF equal to runs 57 and 58",55_59_release15.rst
57_release15_record,2026-12-23,76ef80e,sign-off,0.243,0.00,0.049,,0,918417,"release 1.5: signoff run signoff/xpdr_eco3.toml --record, 29 checks passed, goals failed on the one moved start cell (allowed from 48c6c7a); 46.27 mW, 911 cells added",55_59_release15.rst
58_release15_bars,2026-12-23,5ed38c7,sign-off,0.243,0.00,0.049,,0,918417,"release 1.5: signoff run signoff/xpdr_eco3.toml --release on a clean checkout, SIGNOFF PASS, 32 checks, 4 of 4 faults caught, record 21 of 21",55_59_release15.rst
59_ci_landing,2026-12-23,76ef80e,placement,,,,,,,"landing checks (.ci/run) from a clean clone with an empty home: 14 of 14 pass in 20.5 minutes beside two sign-off runs",55_59_release15.rst
60_ci_landing,2026-12-23,2322a12,placement,,,,,,,"landing checks (.ci/run) from a clean clone with an empty home: 14 of 14 pass in 18.2 minutes on a quiet machine",55_59_release15.rst
61_release15_side_checks,2026-12-24,ab814ae,sign-off,,,,,56,918417,"release 1.5's GDS: full deck set 0 markers of the main and extra rules and the same 56 minimum-density markers; stricter antenna deck 0 markers in 31 rules; IR drop fed at the straps' ends 0.227% (2.72 mV)",61_67_release15_checks.rst
62_standby_case_bench,2026-12-24,76e7104,sign-off,,,,,,,"the snapshot run's standby case on release 1.5's RTL passes and on a copy with mutant 5 (SNAP0 on the inverted core gated clock) fails on word 24; first as a run of its own at ab814ae",61_67_release15_checks.rst
63a_thirteen_runs_refused,2026-12-24,ab814ae,sign-off,,,,,,,"make signoff from a clean clone: the design check failed, 13 bench runs where 12 are allowed; stopped, the case moved into the snapshot run in 76e7104",61_67_release15_checks.rst
64a_release_with_record_refused,2026-12-24,ab814ae,sign-off,,,,,,,"signoff --release --record: SIGNOFF ERROR, the record must be written in a run of its own",61_67_release15_checks.rst
64b_release_stopped,2026-12-24,ab814ae,sign-off,,,,,,,"signoff --release from a clean clone, stopped with 63a before its layout was written",61_67_release15_checks.rst
63_release15_signoff_standby_case,2026-12-24,76e7104,sign-off,0.243,0.00,0.049,,0,918417,"make signoff on a clean checkout, SIGNOFF PASS for xpdr-eco3 (31 checks), every project check and the views pass; mutants 30 of 30 (mutant 5 by the snapshot run) and 18 of 20; DEF equal to runs 56 to 58",61_67_release15_checks.rst
64_release15_bars_standby_case,2026-12-24,76e7104,sign-off,0.243,0.00,0.049,,0,918417,"signoff run signoff/xpdr_eco3.toml --release on a clean checkout, SIGNOFF PASS, 32 checks, 4 of 4 faults caught, mutants 30 of 30, record 21 of 21",61_67_release15_checks.rst
65_release15_record_standby_case,2026-12-24,76e7104,sign-off,0.243,0.00,0.049,,0,918417,"signoff run signoff/xpdr_eco3.toml --record on a clean checkout, SIGNOFF PASS, 30 checks; its 19 figures equal run 57's record, so runs/signoff.csv is unchanged",61_67_release15_checks.rst
66_ci_landing,2026-12-24,76e7104,placement,,,,,,,"landing checks (.ci/run) from a clean clone with an empty home: 14 of 14 pass in 28.6 minutes beside three sign-off runs",61_67_release15_checks.rst
67_ci_landing,2026-12-24,fb4bd97,placement,,,,,,,"landing checks (.ci/run) from a clean clone with an empty home: 14 of 14 pass in 20.0 minutes",61_67_release15_checks.rst
68_tc_lock_survey,2026-12-24,c25ff30,model,,,,,,,"telecommand model, noise-free: 2 to 8 bits to bit lock at the table's conditions (72 runs); 0 to 53 bits over 10,000 patterns at 6,800 LSB and 6.150 rad, so the page names its pattern (46 bits)",68_tc_lock_survey.rst
