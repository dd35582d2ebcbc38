#!/usr/bin/env python3
"""Power of the routed block by kind of cell, by part of the clock network and by unit, from the table of
flow/power_split.tcl."""
import argparse
import collections
import glob
import os
import re
import sys

REPAIR_PREFIXES = ("load_slew", "fanout", "rebuffer", "hold", "split", "wire")
COLUMNS = ["instance", "cell", "area_um2", "total_w", "clock_still_w", "clock_role", "clock_port", "clock_gates",
           "clock_loads", "clock_load", "clock_rate"]
CLOCK_CELLS = ("buffer", "inverter", "other")
CHAIN_CELLS = ("buffer", "inverter")
SINKS = ("register", "macro")
ROLES = ("-", "gate", "data", "stop") + CLOCK_CELLS + SINKS

# Gates by kind. The root and unit gates are named in xpdr.sv; every other instance of clock_gate in the RTL
# is a register-block gate; synthesis names the gates that it infers clockgate$_N.
ROOT_GATE = "u_root_gate"
UNIT_GATES = ("u_rx_gate", "u_range_gate", "u_tc_gate", "u_mod_gate")
INFERRED_GATE = re.compile(r"clockgate\$_\d+$")
GATE_KINDS = ("root", "unit", "register-block", "inferred")

# Parts of the clock network. Each clock buffer or inverter (every cell that the trace finds on a clock net
# other than a gate) falls in exactly one part:
#   trunk     behind no gate but the root gate, on core_clk, core_gclk or axi_clk ahead of any other gate
#   branches  behind a unit gate or a register-block gate and ahead of every inferred gate
#   inferred  behind an inferred gate
#   padding   a buffer or inverter whose output drives exactly one load pin, and that pin is a buffer or
#             inverter's. Such a link adds delay and serves no fanout, so it is taken out of the three parts above.
PARTS = (
    ("trunk", "full-rate trunk"),
    ("branches", "unit and register-block branches"),
    ("inferred", "trees behind inferred gates"),
    ("padding", "padding (chain links)"),
)
DEFINITIONS = """\
Clock buffers and inverters: every cell other than a clock gate that lies on a clock net traced from core_clk
and axi_clk through single-output combinational cells and clock gates to register and macro clock pins,
whatever its name. Parts of that network:
  full-rate trunk: behind no gate but u_root_gate (core_clk, core_gclk and axi_clk ahead of any other gate)
  unit and register-block branches: behind a unit gate (u_rx_gate, u_range_gate, u_tc_gate, u_mod_gate) or a
    clock_gate instance of the RTL's register block, and ahead of every inferred gate
  trees behind inferred gates: behind a gate that synthesis inferred (clockgate$_N)
  padding: a buffer or inverter with exactly one load pin, and that pin a buffer or inverter's (a chain link
    that adds delay and serves no fanout), taken out of the three parts above
Full rate: the share of a part's power in cells whose output toggles at least 95% as often as its clock port
in the window. Sinks: register and macro clock pins whose last gate puts them in that part."""
FULL_RATE = 0.95


class CannotRun(Exception):
    pass


def rtl_gate_instances(rtl):
    """Instance names of the clock_gate module in the RTL, and the name of its cell inside."""
    names = set()
    for path in sorted(glob.glob(os.path.join(rtl, "*.sv"))):
        names.update(re.findall(r"^\s*clock_gate\s+(\w+)\s*\(", open(path).read(), re.M))
    try:
        wrapper = open(os.path.join(rtl, "clock_gate.sv")).read()
    except OSError as reason:
        raise CannotRun(f"cannot read the clock gate wrapper: {reason}")
    cell = re.search(r"^\s*sg13g2_\w*lgcp_\d+\s+(\w+)", wrapper, re.M)
    if not names or not cell:
        raise CannotRun(f"no clock_gate instance or no gate cell in {rtl}")
    return names, cell.group(1)


def gate_kind(name, rtl_gates, wrapper_cell):
    if INFERRED_GATE.search(name):
        return "inferred"
    parts = name.split(".")
    if len(parts) >= 2 and parts[-1] == wrapper_cell and parts[-2] in rtl_gates:
        if parts[:-1] == [ROOT_GATE]:
            return "root"
        if len(parts) == 2 and parts[0] in UNIT_GATES:
            return "unit"
        if parts[-2] not in (ROOT_GATE,) + UNIT_GATES:
            return "register-block"
    raise CannotRun(f"clock gate {name} is of no known kind")


def part_of(gates, kinds):
    """Part of the network below a chain of gates, root first."""
    passed = {kinds[gate] for gate in gates}
    if "inferred" in passed:
        return "inferred"
    if passed & {"unit", "register-block"}:
        return "branches"
    return "trunk"


def kind_of(row):
    name, cell = row["instance"], row["cell"]
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if "slgcp" in cell:
        return "clock gates"
    if row["clock_role"] in CLOCK_CELLS:
        return "clock buffers and inverters"
    if re.match(r"sg13g2_s?df", cell):
        return "flops"
    if name.startswith(REPAIR_PREFIXES):
        return "repair and hold buffers"
    return "logic"


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return "(top)"
    if parts[0] == "u_correlator":
        if parts[1].startswith("g_lane"):
            return "u_correlator lanes"
        return "u_correlator.u_dump" if parts[1] == "u_dump" else "u_correlator intake"
    if parts[0] == "u_axi_regs":
        return "u_axi_regs." + parts[1]
    return parts[0]


def read_split(path):
    rows = []
    try:
        handle = open(path)
    except OSError as reason:
        raise CannotRun(f"cannot read {path}: {reason}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise CannotRun(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise CannotRun(f"{path}:{number}: {len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            try:
                for column in ("area_um2", "total_w", "clock_still_w"):
                    row[column] = float(row[column])
                row["clock_loads"] = int(row["clock_loads"]) if row["clock_loads"] != "-" else None
                row["clock_rate"] = float(row["clock_rate"]) if row["clock_rate"] != "-" else None
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed line")
            if row["clock_role"] not in ROLES:
                raise CannotRun(f"{path}:{number}: unknown clock role {row['clock_role']}")
            row["clock_gates"] = row["clock_gates"].split(",") if row["clock_gates"] != "-" else []
            rows.append(row)
    if not rows:
        raise CannotRun(f"{path} holds no instance")
    return rows


def clock_network(rows, rtl):
    """Clock cells by part, gates by kind, and sinks by part."""
    rtl_gates, wrapper_cell = rtl_gate_instances(rtl)
    by_name = {row["instance"]: row for row in rows}
    if not any(row["clock_role"] in SINKS for row in rows):
        raise CannotRun("the split table has no clock sink, so the clock trace found nothing")
    kinds = {row["instance"]: gate_kind(row["instance"], rtl_gates, wrapper_cell)
             for row in rows if row["clock_role"] == "gate"}
    for row in rows:
        for gate in row["clock_gates"]:
            if gate not in kinds:
                raise CannotRun(f"{row['instance']} lies behind {gate}, which is not a traced gate")
        if row["clock_role"] == "stop":
            raise CannotRun(f"the clock trace cannot pass {row['instance']} ({row['cell']})")

    by_gate = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    single_leaves = [0, 0.0]
    parts = {key: dict(cells=0, power=0.0, full=0.0, sinks=0, axi_power=0.0, ports=collections.Counter())
             for key, _ in PARTS}
    padding_from = collections.defaultdict(lambda: [0, 0.0])
    gates = {kind: dict(cells=0, power=0.0, sinks=0) for kind in GATE_KINDS}
    other_cells = 0
    for row in rows:
        role = row["clock_role"]
        if role in SINKS:
            parts[part_of(row["clock_gates"], kinds)]["sinks"] += 1
            if row["clock_gates"]:
                gates[kinds[row["clock_gates"][-1]]]["sinks"] += 1
            continue
        if role == "gate":
            gates[kinds[row["instance"]]]["cells"] += 1
            gates[kinds[row["instance"]]]["power"] += row["total_w"]
            continue
        if role not in CLOCK_CELLS:
            continue
        other_cells += role == "other"
        place = part_of(row["clock_gates"], kinds)
        load = by_name.get(row["clock_load"])
        if role in CHAIN_CELLS and row["clock_loads"] == 1 and load and load["clock_role"] in CHAIN_CELLS:
            padding_from[place][0] += 1
            padding_from[place][1] += row["total_w"]
            place = "padding"
        else:
            if role in CHAIN_CELLS and row["clock_loads"] == 1 and load:
                single_leaves[0] += 1
                single_leaves[1] += row["total_w"]
            written = [gate for gate in row["clock_gates"] if kinds[gate] != "inferred"]
            label = "no gate" if not written else (
                "register-block gates" if kinds[written[-1]] == "register-block" else written[-1].split(".")[0])
            column = 2 if place == "inferred" else 0
            by_gate[label][column] += 1
            by_gate[label][column + 1] += row["total_w"]
        part = parts[place]
        part["cells"] += 1
        part["power"] += row["total_w"]
        part["ports"][row["clock_port"]] += 1
        if row["clock_port"] == "axi_clk":
            part["axi_power"] += row["total_w"]
        if row["clock_rate"] is None:
            raise CannotRun(f"{row['instance']}: no activity on its output")
        if row["clock_rate"] >= FULL_RATE:
            part["full"] += row["total_w"]
    return parts, padding_from, single_leaves, by_gate, gates, other_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("split")
    parser.add_argument("--run", required=True, help="run name printed with the figures")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, for the names of the register-block gates")
    args = parser.parse_args()
    try:
        rows = read_split(args.split)
        parts, padding_from, single_leaves, by_gate, gates, other_cells = clock_network(rows, args.rtl)
    except CannotRun as reason:
        print(f"power breakdown: {reason}")
        return 1

    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    placed = 0
    area = 0.0
    for row in rows:
        name, cell, total = row["instance"], row["cell"], row["total_w"]
        if re.match(r"sg13g2_(fill|decap|tap|antenna)", cell):
            continue
        kind = kind_of(row)
        kinds[kind][0] += 1
        kinds[kind][1] += total
        kinds[kind][2] += row["area_um2"]
        if not cell.startswith("RM_IHPSG13"):
            placed += 1
            area += row["area_um2"]
        if kind == "flops":
            unit = units[unit_of(name)]
            unit[0] += 1
            unit[1] += total
            unit[2] += total - row["clock_still_w"]

    total_power = sum(kind[1] for kind in kinds.values())
    print(f"run {args.run}: {total_power * 1e3:.2f} mW in all, {placed} placed standard cells, {area:.0f} um2")
    print("clock cells found by tracing the clock nets from core_clk and axi_clk")
    print(f"{'kind':32s} {'cells':>7s} {'mW':>8s} {'share':>6s}")
    for kind, (count, power, _) in sorted(kinds.items(), key=lambda item: -item[1][1]):
        print(f"{kind:32s} {count:7d} {power * 1e3:8.2f} {power / total_power * 100:5.1f}%")
    if other_cells:
        print(f"(clock buffers and inverters include {other_cells} other combinational cells on clock nets)")
    data_ends = sum(1 for row in rows if row["clock_role"] == "data")
    if data_ends:
        print(f"({data_ends} sequential cells take a clock on a data pin and are not counted as clock network)")

    clock_power = sum(part["power"] for part in parts.values())
    print()
    print(f"{'clock network part':32s} {'cells':>7s} {'mW':>8s} {'share':>6s} {'full rate':>9s} {'sinks':>6s}")
    for key, title in PARTS:
        part = parts[key]
        full = f"{part['full'] / part['power'] * 100:8.1f}%" if part["power"] else f"{'-':>9s}"
        sinks = f"{part['sinks']:6d}" if key != "padding" else f"{'-':>6s}"
        print(f"{title:32s} {part['cells']:7d} {part['power'] * 1e3:8.2f} "
              f"{part['power'] / clock_power * 100:5.1f}% {full} {sinks}")
    print(f"{'clock buffers and inverters':32s} {sum(part['cells'] for part in parts.values()):7d} "
          f"{clock_power * 1e3:8.2f}")
    for key, title in PARTS[:3]:
        cells, power = padding_from[key]
        print(f"  padding taken from the {title:32s} {cells:4d} cells {power * 1e3:6.2f} mW")
    print(f"  leaves with a single load pin (a register, gate or macro), not padding "
          f"{single_leaves[0]} cells {single_leaves[1] * 1e3:.2f} mW")
    axi_cells = sum(part["ports"]["axi_clk"] for part in parts.values())
    axi_power = sum(part["axi_power"] for part in parts.values())
    print(f"  axi_clk's network (all parts) {axi_cells} cells {axi_power * 1e3:.2f} mW")

    print()
    print(f"{'by last gate of the RTL':32s} {'ahead of inferred gates':>23s} {'behind inferred gates':>23s}")
    for label in (ROOT_GATE,) + UNIT_GATES + ("register-block gates", "no gate"):
        ahead_cells, ahead_power, behind_cells, behind_power = by_gate[label]
        print(f"{label:32s} {ahead_cells:7d} cells {ahead_power * 1e3:6.2f} mW "
              f"{behind_cells:7d} cells {behind_power * 1e3:6.2f} mW")
    print("Padding is left out of this table. Ahead of inferred gates, the rows of u_root_gate and of no gate are")
    print("the trunk and the others are the branches.")

    print()
    print(f"{'clock gates':32s} {'gates':>7s} {'mW':>8s} {'sinks':>6s}")
    for kind in GATE_KINDS:
        gate = gates[kind]
        print(f"{kind:32s} {gate['cells']:7d} {gate['power'] * 1e3:8.2f} {gate['sinks']:6d}")
    print(f"{'all':32s} {sum(gate['cells'] for gate in gates.values()):7d} "
          f"{sum(gate['power'] for gate in gates.values()) * 1e3:8.2f}")
    print("Sinks of a gate kind: register and macro clock pins whose last gate is of that kind.")
    print()
    print(DEFINITIONS)

    print()
    print(f"{'flops of':32s} {'flops':>7s} {'mW':>8s} {'clock':>8s} {'data':>8s} {'uW each':>8s}")
    for unit, (count, power, clock) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:32s} {count:7d} {power * 1e3:8.3f} {clock * 1e3:8.3f} {(power - clock) * 1e3:8.3f} "
              f"{power / count * 1e6:8.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
