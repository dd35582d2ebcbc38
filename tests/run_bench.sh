#!/usr/bin/env bash
# Builds the top-level testbench once in build/bench (or $BENCH_BUILD) and runs each of its runs
set -u

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
design=${BENCH_DESIGN:-design.json}
mapfile -t runs < <(python3 -c 'import json, sys; [print(p.split("=", 1)[1]) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
if [ $# -gt 0 ]; then
    runs=("$@")
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench_dir=$(dirname "$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["files"][0])' "$design")")

mkdir -p "$build"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
        +define+FUNCTIONAL --top-module xpdr_tb -I"$bench_dir" -y "$(dirname "${rtl[0]}")" --Mdir "$build/obj" -o ../xpdr_tb \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
        "${rtl[@]}" "$bench_dir/xpdr_tb.sv" > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "build failed, see $build/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi
printf "build %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

passed=0
failed=0
total_time=0
for run in "${runs[@]}"; do
    log="$build/$run.log"
    begin=$(date +%s.%N)
    "$build/xpdr_tb" "+test=$run" +verilator+error+limit+100 +period_ns=7.142 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $begin" | bc)
    total_time=$(echo "$total_time + $seconds" | bc)
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '%Error' "$log"; then
        passed=$((passed + 1))
        printf "%-12s pass %6.2f s\n" "$run" "$seconds"
    else
        failed=$((failed + 1))
        printf "%-12s FAIL %6.2f s  (%s)\n" "$run" "$seconds" "$log"
        grep -m 3 '%Error' "$log" | sed 's/^/    /'
    fi
done
printf "runs together %.1f s\n" "$total_time"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
