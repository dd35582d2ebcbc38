#!/usr/bin/env bash
# Unbounded proofs of the core bridge against a changed copy and of the bus side's use of result_error.
# Usage: tests/proofs/prove_bridge.sh bridge NAME [BUILD]  the bridge against its copy with tests/proofs/NAME.patch
#        tests/proofs/prove_bridge.sh slave NAME [BUILD]   the AXI slave (NAME rtl) or its copy with NAME.patch
#                                                          takes result_error only with result_valid
# Passes only on a proof; prints FIGURE counterexample_frame N where the property fails.
set -uo pipefail
miter=$1
name=${2:?no patch named}
build=${3:-build/proofs_bridge}
limit=${PROOF_TIME_LIMIT:-1200}
here=tests/proofs

label="$miter $name"
if [ "$miter" != bridge ] && [ "$miter" != slave ]; then
  echo "proof $label: unknown miter"
  exit 1
fi
if [ "$miter" = bridge ] && [ "$name" = rtl ]; then
  echo "proof $label: the bridge needs a changed copy"
  exit 1
fi

out=$(readlink -m "$build/${miter}_$name")
rm -rf "$out"
mkdir -p "$out"
cp "$here/clock_gate_open.sv" "$here/gate_hold.sv" "$here/${miter}_miter.sv" "$here/${miter}_miter.ys" "$out/" || exit 1

# copies of the design
if [ "$miter" = bridge ]; then
  cp rtl/core_bridge.sv "$out/" || exit 1
  if ! patch --fuzz=0 -s -o "$out/changed.sv" rtl/core_bridge.sv "$here/$name.patch"; then
    echo "proof $label: the patch does not apply"
    exit 1
  fi
  if [ "$(grep -c '^module core_bridge ($' "$out/changed.sv")" != 1 ]; then
    echo "proof $label: module header of the changed copy not found"
    exit 1
  fi
  sed -i 's/^module core_bridge ($/module core_bridge_changed (/' "$out/changed.sv"
else
  cp rtl/sync_2ff.sv rtl/axi_skid.sv rtl/axi_decode.sv "$out/" || exit 1
  if [ "$name" != rtl ]; then
    if ! patch --fuzz=0 -s -o "$out/axi_slave.sv" rtl/axi_slave.sv "$here/$name.patch"; then
      echo "proof $label: the patch does not apply"
      exit 1
    fi
  else
    cp rtl/axi_slave.sv "$out/" || exit 1
  fi
fi

cd "$out"
if ! yosys -q -l miter.log "${miter}_miter.ys" > /dev/null 2>&1; then
  tail -5 miter.log
  echo "proof $label: the miter was not built"
  exit 1
fi
read -r format _ inputs latches outputs _ bad constraints rest < <(head -1 miter.aig)
if [ "$format" != aig ] || [ "$outputs" != 0 ] || [ "$bad" != 1 ] || [ "${constraints:-0}" != 0 ]; then
  echo "proof $label: expected one bad-state output and no constraint, header: $(head -1 miter.aig)"
  exit 1
fi
echo "proof $label: $inputs inputs, $latches registers"

start=$SECONDS
timeout "$limit" yosys-abc -c 'read_aiger miter.aig; strash; pdr -v' > pdr.log 2>&1
status=$?
seconds=$((SECONDS - start))
if [ $status -eq 0 ] && grep -q '^Property proved\.' pdr.log \
    && grep -q '^Verification of invariant with [0-9]* clauses was successful' pdr.log; then
  invariant=$(sed -n 's/^Invariant F\[\([0-9]*\)\] : \([0-9]*\) clauses.*/\2 clauses at frame \1/p' pdr.log)
  echo "proof $label: property proved in $seconds s, inductive invariant of $invariant, checked again on its own"
  exit 0
fi
frame=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' pdr.log | head -1)
if [ -n "$frame" ]; then
  echo "FIGURE counterexample_frame $frame"
  echo "proof $label: the property fails, counterexample in frame $frame"
  exit 1
fi
tail -5 pdr.log
echo "proof $label: no answer (exit $status after $seconds s)"
exit 1
