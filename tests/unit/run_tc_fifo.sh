#!/usr/bin/env bash
# Build the tc_fifo unit bench with Verilator and compare it with the model cycle by cycle
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/unit_tc}/tc_fifo
mkdir -p "$work"

python3 "$root/tests/unit/tc_fifo_cases.py" "$work/cases"

verilator --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/100ps --top-module tc_fifo_tb \
  -Mdir "$work/obj" "$root/rtl/tc_fifo.sv" "$root/tests/unit/tc_fifo_tb.sv" > "$work/build.log" 2>&1 \
  || { cat "$work/build.log"; exit 1; }

"$work/obj/Vtc_fifo_tb" +cycles="$work/cases/tc_fifo.cycles" +segments="$work/cases/tc_fifo.segments" > "$work/run.log" 2>&1 || true
grep '^tc_fifo' "$work/run.log" || true
if grep -q '^PASS' "$work/run.log" && ! grep -q 'FAIL' "$work/run.log"; then
  echo "1 passed, 0 failed"
else
  grep -m 10 'FAIL' "$work/run.log" || tail -5 "$work/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
