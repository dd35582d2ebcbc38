#!/usr/bin/env bash
# eqcheck, sequential and from reset, of the dump engine with its banks (tests/proofs/dump_banks.sv) against
# the copy changed by tests/proofs/hold_valid_set.patch. The reference is gatesyn's print of the RTL, the
# candidate gatesyn's netlist, with the banks built as registers. It ended INCONCLUSIVE (exit 2) at its
# budget of 1,200 s (tools/logs/hold_valid_equivalence.txt), so the proof of tests/proofs stands in.
# Usage: tools/hold_valid_equivalence.sh WORK_DIR THREADS
set -euo pipefail
work=$(readlink -m "$1")
threads=$2
root=$(pwd)

case "$work" in
    */equivalence*) ;;
    *) echo "equivalence: work folder $work must be named equivalence*"; exit 1 ;;
esac
rm -rf "$work"
mkdir -p "$work/in"
patch --fuzz=0 -s -o "$work/in/changed.sv" rtl/correlator_dump.sv tests/proofs/hold_valid_set.patch
cp rtl/correlator_dump.sv tests/proofs/dump_banks.sv "$work/in/"
cd "$work"

lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
gatesyn ref --top dump_banks -o in/ref.v --findings in/findings.txt in/correlator_dump.sv in/dump_banks.sv \
    > ref.log 2>&1
gatesyn --top dump_banks --lib "$lib" --threads "$threads" --same-polarity --mem-max-bits 8192 \
    -o in/changed_net.v in/changed.sv in/dump_banks.sv > synth.log 2>&1

cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/changed_net.v']
verilog_design1_top: 'dump_banks'
verilog_design2_top: 'dump_banks'
coarse_cells: true
liberty_files: ['$lib']
registers: free
mode: reset
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 1
unset_registers: coupled
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1200
threads: $threads
JOB
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -v 'search is at work' run.log | tail -5
if [ "$status" -ne 0 ]; then
    echo "equivalence: eqcheck exit $status (only 0 passes)"
    exit 1
fi
echo "equivalence: pass"
