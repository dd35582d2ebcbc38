#!/usr/bin/env bash
# Unbounded proof that a changed copy of the dump engine, with its banks, gives the design's outputs in every
# clock (tests/proofs/dump_miter.sv), by the property-directed reachability of ABC.
# Usage: tests/proofs/prove.sh NAME [BUILD]   (the copy is rtl/correlator_dump.sv with tests/proofs/NAME.patch)
# Passes only on a proof; prints FIGURE counterexample_frame N where the copy differs.
set -uo pipefail
name=$1
out=$(readlink -m "${2:-build/proofs}/$name")
limit=${PROOF_TIME_LIMIT:-1800}
here=tests/proofs

rm -rf "$out"
mkdir -p "$out"
cp rtl/correlator_dump.sv "$here/dump_miter.sv" "$here/miter.ys" "$out/" || exit 1
if ! patch --fuzz=0 -s -o "$out/changed.sv" rtl/correlator_dump.sv "$here/$name.patch"; then
    echo "proof $name: the patch does not apply"
    exit 1
fi
if [ "$(grep -c '^module correlator_dump #($' "$out/changed.sv")" != 1 ]; then
    echo "proof $name: module header of the changed copy not found"
    exit 1
fi
sed -i 's/^module correlator_dump #($/module correlator_dump_changed #(/' "$out/changed.sv"

cd "$out"
if ! yosys -q -l miter.log miter.ys > /dev/null 2>&1; then
    tail -5 miter.log
    echo "proof $name: the miter was not built"
    exit 1
fi
read -r format _ inputs latches outputs _ bad constraints rest < <(head -1 miter.aig)
if [ "$format" != aig ] || [ "$outputs" != 0 ] || [ "$bad" != 1 ] || [ "${constraints:-0}" != 0 ]; then
    echo "proof $name: expected one bad-state output and no constraint, header: $(head -1 miter.aig)"
    exit 1
fi
echo "proof $name: $inputs inputs, $latches registers"

start=$SECONDS
timeout "$limit" yosys-abc -c 'read_aiger miter.aig; strash; pdr -v' > pdr.log 2>&1
status=$?
seconds=$((SECONDS - start))
if [ $status -eq 0 ] && grep -q '^Property proved\.' pdr.log \
        && grep -q '^Verification of invariant with [0-9]* clauses was successful' pdr.log; then
    invariant=$(sed -n 's/^Invariant F\[\([0-9]*\)\] : \([0-9]*\) clauses.*/\2 clauses at frame \1/p' pdr.log)
    echo "proof $name: property proved in $seconds s, inductive invariant of $invariant, checked again on its own"
    exit 0
fi
frame=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' pdr.log | head -1)
if [ -n "$frame" ]; then
    echo "FIGURE counterexample_frame $frame"
    echo "proof $name: the copies differ, counterexample in frame $frame"
    exit 1
fi
tail -5 pdr.log
echo "proof $name: no answer (exit $status after $seconds s)"
exit 1
