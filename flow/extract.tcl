# Timing on extracted wires, as a check against the sign-off's own extraction: capacitance 12% over nominal
# at the slow corner and 12% under it at the fast one
set clock_tree_built 1
read_constraints $::env(FLOW_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set nominal $::env(FLOW_BUILD)/final_nominal.spef
write_spef $nominal
set in [open $nominal]
set spef [read $in]
close $in
foreach {corner scale} {slow 1.12 fast 0.88} {
  set corner_spef $::env(FLOW_BUILD)/final_$corner.spef
  set out [open $corner_spef w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
  close $out
  read_spef -corner $corner $corner_spef
}
report_clock_trees final {core_clk axi_clk}
report_stage_timing final
