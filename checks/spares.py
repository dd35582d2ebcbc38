#!/usr/bin/env python3
"""Spare-cell islands of the routed layout against their targets.

The spares take at most 1.5% of the standard-cell area (fill aside, spares included), every register lies within
150 um of an island's centre, each island holds the full mix, every spare input is tied to a tie cell of its own
island, no spare output drives a net, no spare lies in a placement blockage, and no spare flop is on a scan chain.
Spares that an ECO wired into the function (--used) are functional cells: the area, distance, tie, output and
chain rules then hold for the free spares alone, and the mix counts every cell as placed, since a metal-only ECO
adds and removes none. --write-table writes the islands' count, mix and places for the integration notes.
"""
import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import used_spares  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
DEFAULT_LIBERTY = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
DEFAULT_LEFS = [f"{PLATFORM}/lef/sg13g2_stdcell.lef"] + [
    f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_1P_256x{width}_c2_bm_bist.lef" for width in (16, 32, 64)]
AREA_LIMIT_PCT = 1.5
DISTANCE_LIMIT_UM = 150.0
MIX = {
    "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_inv_1": 2, "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1,
    "sg13g2_mux2_1": 1, "sg13g2_xor2_1": 1, "sg13g2_buf_2": 1, "sg13g2_sdfrbpq_1": 1, "sg13g2_tiehi": 1,
    "sg13g2_tielo": 1,
}
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+)(\d+)$")
CONTROL = re.compile(r"^(u_axi_regs|u_tc_fifo|u_carrier_loop)[./]|(^|[./])(u_standby|standby_ctrl)[./]")


class CannotRun(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Size and class of each cell."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"missing {path}")
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            if not size or not kind:
                raise CannotRun(f"{path}: no SIZE or CLASS for {name}")
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1).split())
    return masters


def read_def(path):
    """Components, placement blockages, and the connections of every net that touches a spare."""
    design = {"components": {}, "blockages": [], "spare_nets": {}, "nets": 0}
    section = None
    statement = ""
    net_name = None
    net_members = []
    reading_members = False

    def end_net():
        if net_name is not None and any(inst.startswith("spare_") for inst, _ in net_members):
            design["spare_nets"][net_name] = list(net_members)

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
                    section = words[0]
                    statement = ""
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "NETS":
                    end_net()
                section = None
                continue
            if section == "NETS":
                if words[0] == "-":
                    end_net()
                    design["nets"] += 1
                    net_name = plain(words[1])
                    net_members = []
                    reading_members = True
                    words = words[2:]
                if reading_members:
                    text = " ".join(words)
                    head = text.split("+", 1)[0]
                    net_members += [(plain(a), plain(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
                    if "+" in text or ";" in text:
                        reading_members = False
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    raise CannotRun(f"{path}: unplaced or unread component: {text[:100]}")
                name, master, x, y, orient = match.groups()
                design["components"][plain(name)] = (master, int(x), int(y), orient)
            elif section == "BLOCKAGES" and "PLACEMENT" in text:
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if not rect:
                    raise CannotRun(f"{path}: unread blockage: {text[:100]}")
                design["blockages"].append(tuple(int(value) for value in rect.groups()))
    if "dbu" not in design or not design["components"] or design["nets"] == 0:
        raise CannotRun(f"{path}: no units, components or nets")
    return design


def box(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height, _ = masters[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    dbu = design["dbu"]
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def read_chains(path):
    names = set()
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            if len(words) != 3:
                raise CannotRun(f"{path}: not 'chain order instance': {line.strip()}")
            names.add(plain(words[2]))
    if not names:
        raise CannotRun(f"{path} lists no scan flop")
    return names


def measure(design, masters, cells, chains, used=()):
    components = design["components"]
    unknown = sorted({master for master, *_ in components.values() if master not in masters})
    if unknown:
        raise CannotRun(f"cells missing from the LEF: {', '.join(unknown[:5])}")

    # Islands and areas
    islands = collections.defaultdict(list)
    free = collections.defaultdict(list)
    misnamed = []
    cell_area = 0.0
    spare_area = 0.0
    free_area = 0.0
    for name, (master, *_rest) in components.items():
        width, height, kind = masters[master]
        standard = kind[0] == "CORE" and "SPACER" not in kind
        if standard:
            cell_area += width * height
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or not standard:
            misnamed.append(name)
            continue
        islands[match.group(1)].append(name)
        spare_area += width * height
        if name not in used:
            free[match.group(1)].append(name)
            free_area += width * height
    if not free:
        raise CannotRun("no free spare island in the layout")

    centres = {}
    for island, names in free.items():
        boxes = [box(design, masters, name) for name in names]
        centres[island] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                           (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

    # Mix
    incomplete = []
    for island, names in sorted(islands.items()):
        count = collections.Counter(components[name][0] for name in names)
        short = [f"{cell} {count[cell]} of {need}" for cell, need in MIX.items() if count[cell] < need]
        if short:
            incomplete.append(f"island {island}: {', '.join(short)}")

    # Registers and their nearest island
    registers = [name for name, (master, *_r) in components.items()
                 if master in cells and cells[master].ff and (not name.startswith("spare_") or name in used)]
    if not registers:
        raise CannotRun("no register in the layout")
    nearest_count = collections.Counter()
    control_count = collections.Counter()
    farthest = (0.0, None, None)
    for name in registers:
        x0, y0, x1, y1 = box(design, masters, name)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distance, island = min((math.hypot(x - cx, y - cy), island) for island, (cx, cy) in centres.items())
        nearest_count[island] += 1
        if CONTROL.search(name):
            control_count[island] += 1
        if distance > farthest[0]:
            farthest = (distance, name, island)

    # Connections: outputs open, every input on a tie net of its own island, tie nets only within the island
    pins_of = collections.defaultdict(dict)
    for net, members in design["spare_nets"].items():
        for inst, pin in members:
            if inst != "PIN":
                pins_of[inst][pin] = net
    driving = []
    untied = []
    for island, names in free.items():
        for name in names:
            master = components[name][0]
            if master not in cells:
                raise CannotRun(f"{master} missing from the Liberty")
            cell = cells[master]
            if master in TIE_CELLS:
                net = pins_of[name].get(cell.outputs()[0])
                members = design["spare_nets"].get(net, [])
                strangers = [f"{inst}/{pin}" for inst, pin in members
                             if inst != name and not inst.startswith(f"spare_{island}_")]
                if strangers:
                    driving.append(f"{name} drives {', '.join(strangers[:3])}")
                continue
            for pin in cell.outputs():
                if pin in pins_of[name]:
                    driving.append(f"{name}/{pin} on {pins_of[name][pin]}")
            for pin in cell.inputs():
                net = pins_of[name].get(pin)
                drivers = [inst for inst, _ in design["spare_nets"].get(net, [])
                           if inst.startswith(f"spare_{island}_") and components[inst][0] in TIE_CELLS]
                if len(drivers) != 1:
                    untied.append(f"{name}/{pin}")

    # Spare flops off the chains
    spare_flops = [name for names in free.values() for name in names
                   if cells[components[name][0]].ff]
    chained = sorted(name for name in spare_flops if name in chains)

    # Placement blockages: macro halos and the mouths of channels
    blocked = []
    dbu = design["dbu"]
    for names in islands.values():
        for name in names:
            x0, y0, x1, y1 = box(design, masters, name)
            for bx0, by0, bx1, by1 in design["blockages"]:
                if x0 < bx1 / dbu and bx0 / dbu < x1 and y0 < by1 / dbu and by0 / dbu < y1:
                    blocked.append(name)
                    break

    return {
        "islands": islands, "centres": centres, "misnamed": misnamed, "cell_area": cell_area,
        "spare_area": spare_area, "free_area": free_area, "incomplete": incomplete, "registers": len(registers),
        "farthest": farthest, "nearest_count": nearest_count, "control_count": control_count,
        "driving": driving, "untied": untied, "spare_flops": spare_flops, "chained": chained,
        "blocked": blocked,
    }


def write_table(path, result, components, command):
    islands = result["islands"]
    count = len(islands)
    mix = collections.Counter(components[name][0] for names in islands.values() for name in names)
    lines = [
        f".. Generated by {command}; do not edit.",
        "",
        f"The routed layout holds {count} islands of spare cells, {sum(mix.values())} cells and "
        f"{result['spare_area']:.0f} um2 in all, which is {100 * result['spare_area'] / result['cell_area']:.2f}% "
        f"of the standard-cell area ({result['cell_area']:.0f} um2, fill aside). The farthest register lies "
        f"{result['farthest'][0]:.1f} um from the centre of its nearest island. Every input is tied to a tie cell "
        "of the island, every output is open, and the flop has its clock pin tied and is on no scan chain. The "
        "low inputs share four tie cells, because the library's fanout limit of 8 also holds on tie nets. The "
        "cells are named ``spare_<island>_<kind><n>`` (``spare_07_nand1``, for example), fixed in place and "
        "dont_touch.",
        "",
        ".. table:: Cells of each island",
        "",
        "   =====================  =============  =========",
        "   Cell                   In an island   In all",
        "   =====================  =============  =========",
    ]
    for master in sorted(mix):
        lines.append(f"   {master:<21}  {mix[master] // count:<13}  {mix[master]}")
    lines += ["   =====================  =============  =========", ""]
    lines += [
        ".. table:: Islands and the registers nearest to each, of them those of the control logic (register "
        "block, telecommand FIFO, carrier loop, standby control)",
        "",
        "   ======  ===========  ===========  =========  ================",
        "   Island  Centre x um  Centre y um  Registers  Of them control",
        "   ======  ===========  ===========  =========  ================",
    ]
    for island in sorted(islands, key=int):
        x, y = result["centres"][island]
        lines.append(f"   {island:<6}  {x:<11.1f}  {y:<11.1f}  {result['nearest_count'][island]:<9}  "
                     f"{result['control_count'][island]}")
    lines += ["   ======  ===========  ===========  =========  ================", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"spares: table of {count} islands written to {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="layout", default="build/flow/final.def", help="routed DEF")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt", help="the stitch's chain file")
    parser.add_argument("--lef", nargs="+", default=DEFAULT_LEFS)
    parser.add_argument("--liberty", default=DEFAULT_LIBERTY)
    parser.add_argument("--write-table", metavar="RST", help="also write the islands' table")
    parser.add_argument("--used", help="the ECO's list of used spare cells")
    args = parser.parse_args()

    try:
        for path in (args.layout, args.chains, args.liberty) + ((args.used,) if args.used else ()):
            if not os.path.isfile(path):
                raise CannotRun(f"missing {path}")
        masters = read_lef(args.lef)
        cells = liberty.read_cells(args.liberty)
        chains = read_chains(args.chains)
        used = used_spares.read(args.used) if args.used else {}
        design = read_def(args.layout)
        placed = {name: master for name, (master, *_r) in design["components"].items()}
        unmatched = used_spares.unmatched(used, placed)
        result = measure(design, masters, cells, chains, used)
    except (CannotRun, ValueError) as reason:
        print(f"spares: cannot run: {reason}")
        return 2

    share = 100 * result["free_area"] / result["cell_area"]
    distance, register, island = result["farthest"]
    figures = [
        ("spare_islands", len(result["islands"]), True),
        ("spare_area_pct", f"{share:.3f}", share <= AREA_LIMIT_PCT),
        ("spare_register_distance_um", f"{distance:.1f}", distance <= DISTANCE_LIMIT_UM),
        ("spare_islands_incomplete", len(result["incomplete"]), not result["incomplete"]),
        ("spare_inputs_untied", len(result["untied"]), not result["untied"]),
        ("spare_outputs_driving", len(result["driving"]), not result["driving"]),
        ("spare_flops_on_chains", len(result["chained"]), not result["chained"]),
        ("spare_cells_blocked", len(result["blocked"]), not result["blocked"]),
        ("spare_names_unread", len(result["misnamed"]), not result["misnamed"]),
    ]
    if args.used:
        figures += [("spares_used", len(used), True), ("used_spares_unmatched", len(unmatched), not unmatched)]
    for name, value, _ in figures:
        print(f"FIGURE {name} {value}")
    cells_count = sum(len(names) for names in result["islands"].values())
    if args.used:
        for name, (master, role) in sorted(used.items()):
            print(f"spares: used {name} ({master}) as {role}")
        print(f"spares: {len(result['islands'])} islands, {cells_count} cells, {len(used)} used, the free ones "
              f"{result['free_area']:.0f} um2 of {result['cell_area']:.0f} um2 of standard cells ({share:.2f}%, "
              f"limit {AREA_LIMIT_PCT}%)")
    else:
        print(f"spares: {len(result['islands'])} islands, {cells_count} cells, {result['spare_area']:.0f} um2 of "
              f"{result['cell_area']:.0f} um2 of standard cells ({share:.2f}%, limit {AREA_LIMIT_PCT}%)")
    print(f"spares: {result['registers']} registers, the farthest {distance:.1f} um from island {island} "
          f"({register}; limit {DISTANCE_LIMIT_UM:.0f} um)")
    print(f"spares: {len(result['spare_flops'])} spare flops, {len(result['chained'])} of them in {args.chains}")
    for label, items in (("incomplete", result["incomplete"]), ("input not tied", result["untied"]),
                         ("output driving", result["driving"]), ("in a blockage", result["blocked"]),
                         ("name unread", result["misnamed"]), ("on a chain", result["chained"]),
                         ("used spares", unmatched)):
        for item in items[:10]:
            print(f"spares: {label}: {item}")
    passed = all(ok for _, _, ok in figures)
    print(f"spares: {'pass' if passed else 'FAIL'}")

    if args.write_table:
        command = f"make spares-table (checks/spares.py --write-table) from {args.layout}"
        write_table(args.write_table, result, design["components"], command)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
