#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets; exits 1 on a miss."""
import argparse
import re
import sys

UTILIZATION = (0.53, 0.55)
ASPECT = (1.39, 1.41)
HALO_UM = 20.0
CHANNEL_UM = 40.0
PIN_SIDES = [
    (r"^(adc_|core_clk$|core_rst_n$)", "west", {"Metal3"}),
    (r"^mod_", "east", {"Metal3"}),
    (r"^(tc_|scan_|test_mode$)", "south", {"Metal2", "Metal4"}),
    (r"^(s_axi_|irq$|axi_clk$|axi_rst_n$)", "north", {"Metal2", "Metal4"}),
]
MACROS = {
    "u_corr0": ("RM_IHPSG13_1P_256x32_c2_bm_bist", "north"),
    "u_corr1": ("RM_IHPSG13_1P_256x32_c2_bm_bist", "north"),
    "u_snap0": ("RM_IHPSG13_1P_256x64_c2_bm_bist", "west"),
    "u_snap1": ("RM_IHPSG13_1P_256x64_c2_bm_bist", "south"),
    "u_tcfifo": ("RM_IHPSG13_1P_256x16_c2_bm_bist", "south"),
}
CHAIN_CLOCKS = {"core_clk": 7, "axi_clk": 1}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
FACING = {"south": "north", "north": "south", "west": "east", "east": "west"}

misses = []


def check(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not passed:
        misses.append(name)


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Size of each macro and the side of its outline that holds its signal pins."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
            sides = set()
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE SIGNAL" not in pin.group(2):
                    continue
                for rect in re.finditer(r"RECT ([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", pin.group(2)):
                    x0, y0, x1, y1 = map(float, rect.groups())
                    sides.add("south" if y0 <= 0.01 else "north" if y1 >= height - 0.01
                              else "west" if x0 <= 0.01 else "east" if x1 >= width - 0.01 else "inside")
            masters[name] = (width, height, sides)
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": []}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = list(map(float, re.findall(r"-?\d+", line)))
            design["die"] = numbers
        elif words[0] == "ROW":
            design["rows"].append(words)
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
            section = words[0]
            statement = ""
        elif words[0] == "END":
            section = None
        elif section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                parse_statement(design, section, statement.strip())
                statement = ""
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][plain(name)] = (master, float(x), float(y), orient)
        else:
            name, master = text.split()[1:3]
            design["components"][plain(name)] = (master, None, None, None)
    elif section == "PINS":
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        design["pins"][plain(name)] = (layer.group(1) if layer else None,
                                       tuple(map(float, placed.groups())) if placed else None,
                                       "USE POWER" in text or "USE GROUND" in text)
    elif section == "NETS":
        name = text.split()[1]
        members = re.findall(r"\( (\S+) (\S+) \)", text)
        design["nets"][plain(name)] = [(plain(a), plain(b)) for a, b in members]
    elif section == "BLOCKAGES" and "PLACEMENT" in text:
        rect = list(map(float, re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()))
        design["blockages"].append(("SOFT" in text, rect))


def outline(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height, _ = masters[master]
    dbu = design["dbu"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [x, y, x + width * dbu, y + height * dbu]


def pin_side(masters, master, orient):
    """Side of the placed outline that holds the pins of an SRAM whose LEF has them on one edge."""
    sides = masters[master][2]
    if len(sides) != 1:
        return None
    side = next(iter(sides))
    turn = {  # where each LEF side goes under the DEF orientation
        "N": {}, "FN": {"west": "east", "east": "west"}, "S": {"south": "north", "north": "south",
                                                              "west": "east", "east": "west"},
        "FS": {"south": "north", "north": "south"},
        "W": {"south": "east", "east": "north", "north": "west", "west": "south"},
        "E": {"south": "west", "west": "north", "north": "east", "east": "south"},
        "FW": {"south": "east", "east": "south", "north": "west", "west": "north"},
        "FE": {"south": "west", "east": "north", "north": "east", "west": "south"},
    }[orient]
    return turn.get(side, side)


def core_box(design, masters):
    boxes = []
    for row in design["rows"]:
        x, y = float(row[3]), float(row[4])
        count_x, count_y = int(row[7]), int(row[9])
        step_x, step_y = float(row[11]), float(row[12])
        boxes.append([x, y, x + count_x * step_x, y + max(count_y, 1) * 3780.0])
    for name, (master, *_rest) in design["components"].items():
        if master in masters:
            boxes.append(outline(design, masters, name))
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]


def cell_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        for match in re.finditer(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            areas[match.group(1)] = float(match.group(2)) * float(match.group(3))
    return areas


def check_utilization(floorplan_def, masters, areas):
    design = read_def(floorplan_def)
    dbu = design["dbu"]
    box = core_box(design, masters)
    core = (box[2] - box[0]) * (box[3] - box[1]) / dbu ** 2
    used = sum(areas[master] for master, *_ in design["components"].values())
    utilization = used / core
    check("utilization at the floorplan", UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"{100 * utilization:.2f}% of {core:.0f} um2 (scan netlist and macros)")


def check_outline(design, masters):
    dbu = design["dbu"]
    box = core_box(design, masters)
    width, height = (box[2] - box[0]) / dbu, (box[3] - box[1]) / dbu
    check("aspect ratio", ASPECT[0] <= width / height <= ASPECT[1], f"core {width:.2f} x {height:.2f} um")
    return box


def check_macros(design, masters, core):
    dbu = design["dbu"]
    placed = {}
    for key, (master, edge) in MACROS.items():
        found = [name for name, (m, *_r) in design["components"].items()
                 if m == master and re.search(rf"(^|[./]){key}([./]|$)", name)]
        if len(found) != 1:
            check(f"macro {key}", False, f"{len(found)} instances of {master}")
            continue
        name = found[0]
        box = outline(design, masters, name)
        placed[name] = box
        orient = design["components"][name][3]
        gap = {"north": core[3] - box[3], "south": box[1] - core[1],
               "west": box[0] - core[0], "east": core[2] - box[2]}[edge]
        check(f"macro {key} against the {edge} edge", 0 <= gap < 3.78 * dbu, f"{gap / dbu:.2f} um off")
        facing = pin_side(masters, master, orient)
        check(f"macro {key} pins face the core", facing == FACING[edge], f"{orient}, pins on its {facing} side")
        on_grid = all(v % 5 == 0 for v in box[:2]) and (box[0] - core[0]) % 480 == 0 \
            and (box[1] - core[1]) % 3780 == 0
        check(f"macro {key} on the manufacturing and placement grid", on_grid)
        halo = [box[0] - HALO_UM * dbu, box[1] - HALO_UM * dbu, box[2] + HALO_UM * dbu, box[3] + HALO_UM * dbu]
        halo = [max(halo[0], core[0]), max(halo[1], core[1]), min(halo[2], core[2]), min(halo[3], core[3])]
        covered = any(not soft and r[0] <= halo[0] and r[1] <= halo[1] and r[2] >= halo[2] and r[3] >= halo[3]
                      for soft, r in design["blockages"])
        check(f"macro {key} halo of {HALO_UM:.0f} um", covered)

    names = list(placed)
    soft = [r for is_soft, r in design["blockages"] if is_soft]
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = placed[first], placed[second]
            gap_x = max(a[0], b[0]) - min(a[2], b[2])
            gap_y = max(a[1], b[1]) - min(a[3], b[3])
            if gap_x >= 0 and gap_y >= 0:
                continue
            gap = gap_x if gap_y < 0 else gap_y
            if gap >= 120 * dbu:
                continue
            check(f"channel {first} to {second}", gap >= CHANNEL_UM * dbu, f"{gap / dbu:.1f} um")
            low, high = (min(a[2], b[2]), max(a[0], b[0])) if gap_y < 0 else (min(a[3], b[3]), max(a[1], b[1]))
            mouth = any((r[0] < high and r[2] > low) if gap_y < 0 else (r[1] < high and r[3] > low) for r in soft)
            check(f"channel {first} to {second} has a soft blockage at its mouth", mouth)


def check_pins(design):
    dbu = design["dbu"]
    die = design["die"]
    for name, (layer, position, supply) in sorted(design["pins"].items()):
        if supply:
            check(f"supply pin {name} on TopMetal1", layer == "TopMetal1", str(layer))
            continue
        rule = [(side, layers) for pattern, side, layers in PIN_SIDES if re.search(pattern, name)]
        if not rule or position is None:
            check(f"pin {name}", False, "no side for it" if not rule else "not placed")
            continue
        side, layers = rule[0]
        x, y = position
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        actual = min(distance, key=distance.get)
        if actual != side or layer not in layers:
            check(f"pin {name}", False, f"on the {actual} edge on {layer}, wanted {side} on {sorted(layers)}")
    check("every signal pin on its side and layer", not any(m.startswith("pin ") for m in misses))


def check_layers(layer_script):
    text = open(layer_script).read()
    ranges = re.findall(r"-(signal|clock) (\S+)-(\S+)", text)
    check("routing layers set", len(ranges) >= 1, layer_script)
    for kind, low, high in ranges:
        check(f"{kind} routing on Metal1 to Metal5", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
              f"{low}-{high}")


def clock_root(design, loads, drivers, net, seen=None):
    """Port that clocks a net, traced back through buffers, inverters and clock gates."""
    seen = seen or set()
    if net in seen:
        return None
    seen.add(net)
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            return pin
    driver = drivers.get(net)
    if not driver:
        return None
    inst, pin = driver
    master = design["components"][inst][0]
    through = "CLK" if "lgcp" in master else "A" if re.search(r"_(buf|inv|dlygate)", master) else None
    if through is None:
        return None
    return clock_root(design, loads, drivers, loads[inst].get(through), seen)


def check_chains(design, chain_file):
    output_pins = {"Q", "Q_N", "X", "Y", "GCLK", "L_LO", "L_HI"}
    pins_of = {}
    drivers = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            pins_of.setdefault(inst, {})[pin] = net
            if pin in output_pins:
                drivers[net] = (inst, pin)
    readers = {}
    for net, members in design["nets"].items():
        readers[net] = [(inst, pin) for inst, pin in members if inst != "PIN"]

    listed = {}
    for line in open(chain_file):
        if line.startswith("#") or not line.strip():
            continue
        chain, order, name = line.split()
        listed.setdefault(int(chain), []).append(plain(name))

    def next_hop(net, chain):
        # The next flop's SCD, or the chain's scan_out, behind the buffers and inverter pairs that repair
        # puts on a net that the scan path shares with the logic. An odd count of inverters breaks the chain.
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop(0)
            if current is None or current in seen:
                continue
            seen.add(current)
            members = design["nets"].get(current, [])
            flop = next((inst for inst, pin in members if pin == "SCD"), None)
            if flop is not None:
                return flop if inversions % 2 == 0 else None
            if ("PIN", f"scan_out[{chain}]") in members:
                return "scan_out" if inversions % 2 == 0 else None
            for inst, pin in members:
                master = design["components"][inst][0] if inst != "PIN" else ""
                if pin == "A" and re.search(r"_buf_", master):
                    queue.append((pins_of[inst].get("X"), inversions))
                elif pin == "A" and re.search(r"_inv_", master):
                    queue.append((pins_of[inst].get("Y"), inversions + 1))
        return None

    traced = {}
    for chain in range(8):
        net = next((n for n, m in design["nets"].items() if ("PIN", f"scan_in[{chain}]") in m), None)
        flops = []
        hop = next_hop(net, chain)
        while hop not in (None, "scan_out") and len(flops) <= len(design["components"]):
            flops.append(hop)
            hop = next_hop(pins_of[hop].get("Q"), chain)
        clocks = {clock_root(design, pins_of, drivers, pins_of[f].get("CLK")) for f in flops}
        check(f"chain {chain} runs from scan_in to scan_out", hop == "scan_out" and len(flops) > 0,
              f"{len(flops)} flops")
        check(f"chain {chain} on one clock", len(clocks) == 1, ", ".join(sorted(map(str, clocks))))
        check(f"chain {chain} matches the chain list", flops == listed.get(chain))
        if flops:
            last = flops[-1]
            check(f"chain {chain} ends off a synchronizer",
                  not re.search(r"(^|[./])[^./]*sync[^./]*[./]", last), last)
        traced[chain] = (flops, next(iter(clocks)) if len(clocks) == 1 else None)

    per_clock = {}
    for chain, (flops, clock) in traced.items():
        per_clock.setdefault(clock, []).append(len(flops))
    for clock, count in CHAIN_CLOCKS.items():
        lengths = per_clock.get(clock, [])
        check(f"{count} chains on {clock}", len(lengths) == count, str(lengths))
        if lengths:
            check(f"chains on {clock} balanced", max(lengths) - min(lengths) <= 1, str(lengths))

    # Spare flops take no clock and stay off the chains, so that a metal-only ECO can use them
    scan_flops = [n for n, (m, *_r) in design["components"].items()
                  if m.startswith("sg13g2_sdf") and not n.startswith("spare_")]
    spare_flops = [n for n, (m, *_r) in design["components"].items()
                   if m.startswith("sg13g2_sdf") and n.startswith("spare_")]
    chained = {f for flops, _c in traced.values() for f in flops}
    on_chains = sum(len(f) for f, _c in traced.values())
    plain_flops = [n for n, (m, *_r) in design["components"].items() if re.match(r"sg13g2_df", m)]
    check("every flop is a scan flop", not plain_flops, f"{len(plain_flops)} plain flops")
    check("every scan flop on a chain", on_chains == len(scan_flops), f"{on_chains} of {len(scan_flops)}")
    check("no spare flop on a chain", not chained.intersection(spare_flops),
          f"{len(spare_flops)} spare flops left off")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the scan netlist at the floorplan")
    parser.add_argument("--chains", required=True, help="chain list")
    parser.add_argument("--layers", required=True, help="the flow's routing layer settings")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    masters = {name: value for name, value in masters.items() if name.startswith("RM_IHPSG13")}
    areas = cell_areas(arguments.lef)
    check_utilization(arguments.floorplan_def, masters, areas)
    design = read_def(arguments.placed)
    core = check_outline(design, masters)
    check_macros(design, masters, core)
    check_pins(design)
    check_layers(arguments.layers)
    check_chains(design, arguments.chains)
    print(f"floorplan check: {len(misses)} missed" + (": " + ", ".join(misses) if misses else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
