#!/usr/bin/env python3
"""Span, register count and buffer stages of each inferred clock gate's group in a routed layout.

A gate that reaches its registers through at most one buffer level may span at most what its leaf cell drives
within the library's 0.15 ns clock slew with 8 clock pins (half-perimeter of the bounding box of its
registers' centres): 120 um for a buf_2, 290 um for a buf_4, 640 um for a buf_8 and 1,340 um for a buf_16,
and 120 um with no leaf or another cell. Gates with deeper subtrees are reported but not held to the rule.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import netlist  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
DEFAULT_LIBERTY = f"{KIT}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
DEFAULT_LEF = f"{KIT}/lef/sg13g2_stdcell.lef"
INFERRED_GATE = re.compile(r"clockgate\$_\d+$")
SPAN_BINS = (40, 80, 120, 160, 200, 300)
LEAF_SPAN_UM = {"sg13g2_buf_2": 120.0, "sg13g2_buf_4": 290.0, "sg13g2_buf_8": 640.0, "sg13g2_buf_16": 1340.0}


class CannotRun(Exception):
    pass


def read_lef_sizes(path):
    sizes = {}
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise CannotRun(f"no cell size in {path}")
    return sizes


def read_def(path, with_nets):
    """Components {name: (master, x, y)} in microns, and nets {name: [(instance, pin)]} when asked for."""
    components = {}
    nets = {}
    units = None
    section = None
    record = []
    net = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                if words[0] == "-":
                    record = words
                else:
                    record += words
                if record and record[-1] == ";":
                    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(record))
                    name = record[1].replace("\\", "")
                    components[name] = (record[2], int(placed.group(1)), int(placed.group(2))) if placed else \
                        (record[2], None, None)
                    record = []
            elif section == "NETS" and with_nets:
                if words[0] == "-":
                    record = words[1:]
                    net = words[1].replace("\\", "")
                elif net is not None:
                    record += words
                else:
                    continue
                ends = [index for index, word in enumerate(record) if word in ("+", ";")]
                if ends:
                    tokens = record[1:ends[0]]
                    pins = []
                    for index in range(0, len(tokens), 4):
                        group = tokens[index:index + 4]
                        if len(group) != 4 or group[0] != "(" or group[3] != ")":
                            raise CannotRun(f"{path}: unparsed connections of net {net}")
                        if group[1] != "PIN":
                            pins.append((group[1].replace("\\", ""), group[2]))
                    nets[net] = pins
                    net = None
    if units is None or not components:
        raise CannotRun(f"{path} has no UNITS or no COMPONENTS")
    if with_nets and not nets:
        raise CannotRun(f"{path} has no NETS")
    scaled = {name: (master, None if x is None else x / units, None if y is None else y / units)
              for name, (master, x, y) in components.items()}
    return scaled, nets


def nets_from_netlist(path):
    _, top = netlist.read(path)
    alias = {}
    for left, right in top.assigns:
        for left_bit, right_bit in zip(left, right):
            alias[left_bit] = right_bit

    def canonical(bit):
        seen = set()
        while bit in alias and bit not in seen:
            seen.add(bit)
            bit = alias[bit]
        return bit

    nets = collections.defaultdict(list)
    for _, instance, pins in top.instances:
        for pin, bits in pins.items():
            if len(bits) == 1:
                nets[canonical(bits[0])].append((instance, pin))
    masters = {instance: cell for cell, instance, _ in top.instances}
    return nets, masters


def groups(masters, nets, cells):
    """Each inferred gate's registers (name, stages) by walking its clock net down through buffers."""
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    found = {}
    gates = sorted(name for name in masters if INFERRED_GATE.search(name))
    if not gates:
        raise CannotRun("no inferred clock gate (clockgate$_N) in the layout")
    for gate in gates:
        cell = cells.get(masters[gate])
        if cell is None or not cell.clock_gate:
            raise CannotRun(f"{gate} is a {masters[gate]}, not a clock gate")
        registers = []
        buffers = []
        queue = [(pin_net.get((gate, cell.outputs()[0])), 0, gate)]
        while queue:
            net, stages, driver = queue.pop()
            if net is None:
                raise CannotRun(f"{driver} drives no net")
            for instance, pin in nets[net]:
                if instance == driver:
                    continue
                load = cells.get(masters.get(instance))
                if load is None:
                    raise CannotRun(f"{gate} reaches {instance} ({masters.get(instance)}), a cell without a model")
                if load.ff and load.clock_pin() == pin:
                    registers.append((instance, stages))
                elif load.buffer_kind() and pin in load.inputs():
                    buffers.append((instance, masters[instance], stages + 1))
                    queue.append((pin_net.get((instance, load.outputs()[0])), stages + 1, instance))
                elif not load.outputs():
                    continue
                else:
                    raise CannotRun(f"{gate} reaches pin {pin} of {instance} ({masters[instance]}), "
                                    "neither a register's clock nor a buffer")
        if not registers:
            raise CannotRun(f"{gate} reaches no register")
        found[gate] = (registers, buffers)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for placement and nets")
    parser.add_argument("--netlist", help="routed netlist, for the nets instead of the DEF's")
    parser.add_argument("--liberty", default=DEFAULT_LIBERTY)
    parser.add_argument("--lef", default=DEFAULT_LEF)
    parser.add_argument("--span-um", type=float, default=120.0,
                        help="largest span of a shallow group without a leaf or with another leaf cell")
    parser.add_argument("--shallow-stages", type=int, default=1, help="deepest buffer level held to the span")
    args = parser.parse_args()

    for path in [args.def_path, args.liberty, args.lef] + ([args.netlist] if args.netlist else []):
        if not os.path.isfile(path):
            print(f"clock spans: missing {path}")
            return 2
    try:
        cells = liberty.read_cells(args.liberty)
        sizes = read_lef_sizes(args.lef)
        components, nets = read_def(args.def_path, with_nets=not args.netlist)
        if args.netlist:
            nets, masters = nets_from_netlist(args.netlist)
            missing = sorted(name for name in masters if name not in components)
            if missing:
                raise CannotRun(f"{len(missing)} netlist instances not in the DEF, {missing[0]} first")
        else:
            masters = {name: master for name, (master, _, _) in components.items()}
        found = groups(masters, nets, cells)
    except (CannotRun, ValueError, OSError) as reason:
        print(f"clock spans: {reason}")
        return 1

    rows = []
    for gate, (registers, buffers) in found.items():
        points = []
        for name, _ in registers:
            master, x, y = components[name]
            if x is None:
                print(f"clock spans: register {name} behind {gate} is not placed")
                return 1
            if master not in sizes:
                print(f"clock spans: no size for {master}")
                return 1
            width, height = sizes[master]
            points.append((x + width / 2, y + height / 2))
        xs, ys = zip(*points)
        span = max(xs) - min(xs) + max(ys) - min(ys)
        stages = max(stage for _, stage in registers)
        leaves = collections.Counter(master for _, master, stage in buffers if stage == stages)
        rows.append((gate, len(registers), stages, span, leaves))

    source = args.def_path + (f" with {args.netlist}" if args.netlist else "")
    print(f"clock spans: {len(rows)} inferred gates in {source}")
    print(f"rule: a gate reaching its registers through at most {args.shallow_stages} buffer level may span at "
          f"most what its leaf drives within the slew: " +
          ", ".join(f"{cell} {span:.0f} um" for cell, span in LEAF_SPAN_UM.items()) +
          f", otherwise {args.span_um:.0f} um (half-perimeter of its registers' centres)")
    depth = max(row[2] for row in rows)
    stage_columns = list(range(min(depth, 3) + 1))
    labels = [f"{low}-{high}" for low, high in zip((0,) + SPAN_BINS, SPAN_BINS)] + [f">{SPAN_BINS[-1]}"]
    table = collections.defaultdict(collections.Counter)
    for _, _, stages, span, _ in rows:
        span_bin = next((index for index, high in enumerate(SPAN_BINS) if span <= high), len(SPAN_BINS))
        table[span_bin][min(stages, 3)] += 1
    header = " ".join(f"{f'{stage}+' if stage == 3 else stage:>6}" for stage in stage_columns)
    print(f"{'span um':10s} {header} {'gates':>6s}   (columns: buffer stages to the registers)")
    for index, label in enumerate(labels):
        counts = table[index]
        print(f"{label:10s} " + " ".join(f"{counts[stage]:6d}" for stage in stage_columns) +
              f" {sum(counts.values()):6d}")
    totals = collections.Counter(min(row[2], 3) for row in rows)
    print(f"{'all':10s} " + " ".join(f"{totals[stage]:6d}" for stage in stage_columns) + f" {len(rows):6d}")

    print()
    print(f"{'stages':>6s} {'gates':>6s} {'registers':>9s} {'mean span':>9s} {'max span':>9s}")
    for stage in range(depth + 1):
        chosen = [row for row in rows if row[2] == stage]
        if not chosen:
            continue
        print(f"{stage:6d} {len(chosen):6d} {sum(row[1] for row in chosen):9d} "
              f"{sum(row[3] for row in chosen) / len(chosen):9.1f} {max(row[3] for row in chosen):9.1f}")
    one_level = collections.Counter()
    for row in rows:
        if row[2] == 1:
            one_level.update(row[4])
    if one_level:
        single = sum(1 for row in rows if row[2] == 1 and sum(row[4].values()) == 1)
        print("leaf cells of the one-level gates: " + ", ".join(f"{cell} {count}" for cell, count in
                                                                 one_level.most_common()) +
              f" ({single} gates drive through a single leaf)")
    deep_wide = sum(1 for row in rows if row[2] > args.shallow_stages and row[3] > args.span_um)
    print(f"gates with more than {args.shallow_stages} buffer level that span more than {args.span_um:.0f} um: "
          f"{deep_wide} (over the rule if driven through one level)")

    def limit(row):
        spans = [LEAF_SPAN_UM.get(cell, args.span_um) for cell in row[4]] if row[2] > 0 else [args.span_um]
        return min(spans, default=args.span_um)

    shallow = [row for row in rows if row[2] <= args.shallow_stages]
    broken = sorted((row for row in shallow if row[3] > limit(row)), key=lambda row: -row[3])
    print()
    for gate, count, stages, span, leaves in broken[:20]:
        print(f"over the rule: {gate} {count} registers, {stages} stage(s), span {span:.1f} um, leaf "
              f"{' '.join(leaves) or 'none'}")
    if len(broken) > 20:
        print(f"over the rule: {len(broken) - 20} more")
    print(f"FIGURE clock_gate_groups {len(rows)}")
    print(f"FIGURE clock_gate_shallow_groups {len(shallow)}")
    print(f"FIGURE clock_gate_shallow_span_max_um {max((row[3] for row in shallow), default=0.0):.1f}")
    print(f"FIGURE clock_gate_span_violations {len(broken)}")
    if broken:
        print(f"clock spans: {len(broken)} of {len(shallow)} gates with at most {args.shallow_stages} buffer level "
              f"span more than their leaf drives")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
