#!/usr/bin/env python3
"""Share of flip-flops behind a clock gate in a flat netlist (target: at least 90%), and those behind the root gate.

A flop counts as gated when its clock pin reaches a clock port only through buffers, inverters and at least one
integrated clock-gate cell. A clock that passes any other logic is reported and counts as not gated, as do the
spare flops, whose clock pins are tied. Spare flops that an ECO wired in (--used) count like any other flop.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import netlist  # noqa: E402
import used_spares  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
DEFAULT_LIBERTY = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
TARGET_PCT = 90.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", default=DEFAULT_LIBERTY)
    parser.add_argument("--top")
    parser.add_argument("--clocks", default="core_clk,axi_clk", help="clock ports, comma separated")
    parser.add_argument("--root-gate", default="u_root_gate")
    parser.add_argument("--used", help="the ECO's list of used spare cells")
    args = parser.parse_args()

    for path in (args.netlist, args.liberty) + ((args.used,) if args.used else ()):
        if not os.path.isfile(path):
            print(f"gating: missing {path}")
            return 2
    try:
        used = used_spares.read(args.used) if args.used else {}
    except ValueError as reason:
        print(f"gating: cannot run: {reason}")
        return 2
    cells = liberty.read_cells(args.liberty)
    _, top = netlist.read(args.netlist, args.top)
    unmatched = used_spares.unmatched(used, {instance: cell for cell, instance, _ in top.instances})
    clock_ports = set(args.clocks.split(","))
    missing_ports = clock_ports - set(top.ports)
    if missing_ports:
        print(f"gating: no clock port {', '.join(sorted(missing_ports))} in {top.name}")
        return 2
    unknown_cells = sorted({cell for cell, _, _ in top.instances if cell not in cells and not cell.startswith("RM_")})
    if unknown_cells:
        print(f"gating: cells missing from the Liberty: {', '.join(unknown_cells)}")
        return 2

    # Driver of every net bit: (instance, cell, output pin) or the other side of an assign
    driver = {}
    alias = {}
    for cell_name, instance, pins in top.instances:
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin in cell.outputs():
            for bit in pins.get(pin, []):
                driver[bit] = (instance, cell, pin, pins)
    for left, right in top.assigns:
        for left_bit, right_bit in zip(left, right):
            alias[left_bit] = right_bit

    # Walk back from a clock pin to the port reached and the gates passed, or to what stopped the walk
    memo = {}

    def trace(bit):
        chain = []
        seen = set()
        while True:
            if bit in memo:
                origin, gates = memo[bit]
                break
            if bit in seen:
                origin, gates = "a loop", []
                break
            seen.add(bit)
            if bit in alias:
                chain.append((bit, None))
                bit = alias[bit]
                continue
            if bit in driver:
                instance, cell, _, pins = driver[bit]
                through = cell.clock_pin() if cell.clock_gate else cell.inputs()[0] if cell.buffer_kind() else None
                if through is None:
                    chain.append((bit, None))
                    origin, gates = f"logic {cell.name} ({instance})", []
                    break
                input_bits = pins.get(through, [])
                if len(input_bits) != 1:
                    chain.append((bit, None))
                    origin, gates = f"unconnected {through} of {instance}", []
                    break
                chain.append((bit, instance if cell.clock_gate else None))
                bit = input_bits[0]
                continue
            port = bit.split("[")[0]
            chain.append((bit, None))
            if top.ports.get(port) == "input":
                origin = port if port in clock_ports else f"input port {port}"
            else:
                origin = f"undriven net {bit}"
            gates = []
            break
        for step, gate in reversed(chain):
            if gate:
                gates = [gate] + gates
            memo[step] = (origin, gates)
        return origin, gates

    # Flops and where their clocks come from
    flops = 0
    spare_flops = 0
    gated = 0
    behind_root = 0
    by_origin = collections.Counter()
    ungated_groups = collections.Counter()
    gate_instances = {instance: cell_name for cell_name, instance, _ in top.instances
                      if cell_name in cells and cells[cell_name].clock_gate}
    root_pattern = re.compile(rf"(^|[./]){re.escape(args.root_gate)}([./]|$)")
    for cell_name, instance, pins in top.instances:
        cell = cells.get(cell_name)
        if cell is None:
            continue
        if not cell.ff:
            continue
        flops += 1
        clock_bits = pins.get(cell.clock_pin(), [])
        if len(clock_bits) != 1:
            origin, gates = "unconnected clock pin", []
        else:
            origin, gates = trace(clock_bits[0])
        # Spare flops have their clock pins tied, and count as flops without a gate
        if instance.startswith("spare_") and instance not in used:
            spare_flops += 1
            origin = "spare flops, " + re.sub(r" \(.*\)$", "", origin)
            by_origin["other: " + origin] += 1
            ungated_groups[(origin, "spare_*")] += 1
            continue
        # The gating cell of the specification; any other gate type is reported but not counted
        named_gates = [gate for gate in gates if gate_instances.get(gate) in GATE_CELLS]
        by_origin[origin if origin in clock_ports else "other: " + origin] += 1
        if origin in clock_ports and named_gates:
            gated += 1
            if any(root_pattern.search(gate) for gate in named_gates):
                behind_root += 1
        else:
            group = re.sub(r"\[\d+\].*$|\$.*$|_sg13g2_.*$", "", instance)
            ungated_groups[(origin, group)] += 1

    if flops == 0:
        print(f"gating: no flip-flop in {args.netlist}")
        return 2
    root_gates = [gate for gate in gate_instances if root_pattern.search(gate)]
    if not root_gates:
        print(f"gating: no clock gate named {args.root_gate} in {args.netlist}")
        return 2

    share = 100.0 * gated / flops
    print(f"FIGURE gated_flop_pct {share:.2f}")
    print(f"FIGURE root_gated_flops {behind_root}")
    print(f"FIGURE flops {flops}")
    print(f"FIGURE spare_flops {spare_flops}")
    if args.used:
        print(f"FIGURE used_spares_unmatched {len(unmatched)}")
        for problem in unmatched:
            print(f"gating: used spares: {problem}")
        used_flops = sum(1 for master, _ in used.values() if master in cells and cells[master].ff)
        print(f"gating: {used_flops} used spare flops counted as functional")
    print(f"gating: {gated} of {flops} flops behind a clock gate, {behind_root} behind {args.root_gate}, "
          f"{len(gate_instances)} clock gates, {spare_flops} spare flops counted as not gated")
    for origin, count in by_origin.most_common():
        print(f"gating: clock from {origin}: {count} flops")
    if ungated_groups:
        print("gating: flops not behind a gate, by register:")
        for (origin, group), count in ungated_groups.most_common(15):
            print(f"gating:   {count:6d} {group} (clock from {origin})")
    passed = share >= TARGET_PCT and not unmatched
    unmatched_note = f", {len(unmatched)} used spares unmatched" if unmatched else ""
    print(f"gating: {'pass' if passed else 'FAIL'} (target at least {TARGET_PCT:.0f}%{unmatched_note})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
