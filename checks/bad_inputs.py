#!/usr/bin/env python3
"""Deliberately broken copies of the checks' inputs, on which each check must fail."""
import argparse
import json
import os
import re
import sys

GATE = re.compile(r"\b(sg13g2_s?lgcp_1)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.S)


def pin_net(body, pin):
    match = re.search(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\s*\d+\s*\])?)\s*\)", body)
    return match.group(1).strip() if match else None


def bypass_gates(source, target):
    """Every clock gate's output net is driven by its clock input instead."""
    text = open(source).read()
    bypassed = []

    def rewrite(match):
        body = match.group(3)
        clock = pin_net(body, "CLK")
        gated = pin_net(body, "GCLK")
        if clock is None or gated is None:
            return match.group(0)
        bypassed.append((gated, clock))
        return match.group(0).replace(f".GCLK({gated}", ".GCLK(", 1)

    text = GATE.sub(rewrite, text)
    if not bypassed:
        sys.exit(f"bad_inputs: no clock gate in {source}")
    assigns = "".join(f"  assign {gated} = {clock} ;\n" for gated, clock in bypassed)
    position = text.rindex("endmodule")
    open(target, "w").write(text[:position] + assigns + text[position:])
    print(f"bad_inputs: {len(bypassed)} clock gates bypassed in {target}")


def extra_stage(source, target):
    """The carrier loop's correction and its valid leave through one more register."""
    text = open(source).read()
    header = re.search(r"\bmodule\s+carrier_loop\b.*?\);", text, re.S)
    if not header:
        sys.exit(f"bad_inputs: no module carrier_loop in {source}")
    inner = text.replace(header.group(0), header.group(0).replace("carrier_loop", "carrier_loop_inner", 1), 1)
    wrapper = header.group(0) + """

    logic [$bits(correction)-1:0] inner_correction;
    logic inner_correction_valid;

    carrier_loop_inner u_inner (.*, .correction(inner_correction), .correction_valid(inner_correction_valid));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            correction <= '0;
            correction_valid <= 1'b0;
        end else begin
            correction <= inner_correction;
            correction_valid <= inner_correction_valid;
        end
    end

endmodule
"""
    open(target, "w").write(inner + "\n" + wrapper)
    print(f"bad_inputs: carrier_loop with one more correction stage in {target}")


def multicycle(source, target):
    """The SDC gains a two-cycle setup exception on every carrier NCO register."""
    text = open(source).read()
    text += "\nset_multicycle_path -setup 2 -to [get_cells u_carrier_nco*]\n"
    open(target, "w").write(text)
    print(f"bad_inputs: multicycle path on u_carrier_nco added in {target}")


def reverse_chain(source, target):
    """Chain 0 of the chain file is listed in reverse order."""
    lines = open(source).read().splitlines()
    chain_lines = [line for line in lines if line.split()[:1] == ["0"]]
    if not chain_lines:
        sys.exit(f"bad_inputs: no chain 0 in {source}")
    names = [line.split()[2] for line in chain_lines][::-1]
    reversed_lines = iter(f"0 {order} {name}" for order, name in enumerate(names))
    text = "\n".join(next(reversed_lines) if line.split()[:1] == ["0"] else line for line in lines)
    open(target, "w").write(text + "\n")
    print(f"bad_inputs: chain 0 of {source} reversed in {target}")


def cut_chain(source, target, chains):
    """The middle flop of chain 0 takes its scan data from a constant, which cuts the chain."""
    names = [line.split()[2].replace("\\", "") for line in open(chains) if line.split()[:1] == ["0"]]
    if not names:
        sys.exit(f"bad_inputs: no chain 0 in {chains}")
    victim = names[len(names) // 2]
    text = open(source).read()
    escaped = re.escape("\\" + victim + " ") if re.search(r"[^\w]", victim) else re.escape(victim) + r"\s"
    match = re.search(escaped + r"\s*\((.*?)\)\s*;", text, re.S)
    if not match or ".SCD(" not in match.group(0):
        sys.exit(f"bad_inputs: no instance {victim} with an SCD pin in {source}")
    instance = re.sub(r"\.SCD\((?:[^()]|\([^()]*\))*\)", ".SCD(1'b0)", match.group(0), count=1)
    open(target, "w").write(text[:match.start()] + instance + text[match.end():])
    print(f"bad_inputs: chain 0 cut at {victim} in {target}")


def instance_match(text, name):
    """The instance statement of a cell by its plain name in a netlist's text."""
    escaped = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\s"
    return re.search(escaped + r"\s*\((.*?)\)\s*;", text, re.S)


def connect(statement, pin, net):
    """The statement with pin on net, the pin added when it was open."""
    net = f"{net} " if net.startswith("\\") else net
    pattern = rf"\.{pin}\((?:[^()]|\([^()]*\))*\)"
    if re.search(pattern, statement):
        return re.sub(pattern, lambda _: f".{pin}({net})", statement, count=1)
    return re.sub(r"\)\s*;\s*$", f",\n    .{pin}({net}));", statement, count=1)


def read_used(path):
    import used_spares
    try:
        return used_spares.read(path) if path else {}
    except (ValueError, OSError) as reason:
        sys.exit(f"bad_inputs: {reason}")


def splice_spare(source, chains, folder, used_path):
    """A free spare flop spliced into the middle of chain 0, as a metal-only ECO adds a used flop: A/Q to its SCD,
    its Q to B/SCD, its clock and scan enable on B's nets. Writes the netlist, the chain file, the used-spares list
    with the flop, and the list that leaves it out."""
    used = read_used(used_path)
    text = open(source).read()
    free = sorted(name for name in re.findall(r"^\s*sg13g2_sdfrbpq_1 (spare_\d+_flop\d+) ", text, re.M)
                  if name not in used)
    lines = open(chains).read().splitlines()
    chain_lines = [index for index, line in enumerate(lines) if line.split()[:1] == ["0"]]
    if not free or not chain_lines:
        sys.exit(f"bad_inputs: no free spare flop in {source} or no chain 0 in {chains}")
    if chain_lines != list(range(chain_lines[0], chain_lines[-1] + 1)):
        sys.exit(f"bad_inputs: chain 0 is not listed in one block in {chains}")
    spare = free[0]
    position = len(chain_lines) // 2
    after = lines[chain_lines[position]].split()[2].replace("\\", "")

    follower = instance_match(text, after)
    spare_match = instance_match(text, spare)
    if not follower or not spare_match:
        sys.exit(f"bad_inputs: no instance {after} or {spare} in {source}")
    nets = {pin: pin_net(follower.group(1), pin) for pin in ("SCD", "CLK", "SCE")}
    if None in nets.values():
        sys.exit(f"bad_inputs: {after} lacks one of {', '.join(nets)}")
    wire = f"{spare}_scan_q"
    spliced = spare_match.group(0)
    for pin, net in nets.items():
        spliced = connect(spliced, pin, net)
    spliced = connect(spliced, "Q", wire)
    rewired = connect(follower.group(0), "SCD", wire)
    edits = sorted([(follower.start(), follower.end(), rewired), (spare_match.start(), spare_match.end(), spliced)],
                   reverse=True)
    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]
    declaration = re.search(r"^\s*wire ", text, re.M)
    text = text[:declaration.start()] + f" wire {wire};\n" + text[declaration.start():]

    names = [lines[index].split()[2] for index in chain_lines]
    names.insert(position, spare)
    renumbered = [f"0 {order} {name}" for order, name in enumerate(names)]
    lines[chain_lines[0]:chain_lines[-1] + 1] = renumbered
    chain_text = "\n".join(lines) + "\n"

    os.makedirs(folder, exist_ok=True)
    open(os.path.join(folder, "final.v"), "w").write(text)
    open(os.path.join(folder, "scan_chains.txt"), "w").write(chain_text)
    listed = [f"{name} {master} {role}" for name, (master, role) in sorted(used.items())]
    header = f"# {source} with {spare} spliced into chain 0, by checks/bad_inputs.py"
    open(os.path.join(folder, "used_spares.txt"), "w").write(
        "\n".join([header] + listed + [f"{spare} sg13g2_sdfrbpq_1 scan_only"]) + "\n")
    open(os.path.join(folder, "used_spares_flop_left_out.txt"), "w").write("\n".join([header] + listed) + "\n")
    print(f"bad_inputs: {spare} spliced into chain 0 before {after} in {folder}")


def misname_spares(source, target, used_path):
    """The used-spares list with three wrong lines: a cell that is no spare, a spare that the design lacks, and a
    spare under another master."""
    used = read_used(used_path)
    text = open(source).read()
    spares = sorted(set(re.findall(r"\b(spare_\d+_flop\d+)\b", text)) - set(used))
    if not spares:
        sys.exit(f"bad_inputs: no free spare flop in {source}")
    islands = {int(name.split("_")[1]) for name in spares}
    absent = f"spare_{max(islands) + 1:02d}_flop0"
    lines = [f"# {used_path or 'an empty list'} with three wrong lines, by checks/bad_inputs.py"]
    lines += [f"{name} {master} {role}" for name, (master, role) in sorted(used.items())]
    lines += ["u_root_gate sg13g2_slgcp_1 not_a_spare", f"{absent} sg13g2_sdfrbpq_1 absent_spare",
              f"{spares[-1]} sg13g2_sdfrbpq_2 wrong_master"]
    open(target, "w").write("\n".join(lines) + "\n")
    print(f"bad_inputs: three wrong used spares in {target}")


def extra_shape(source, target):
    """One more Metal5 shape, 10 by 2 um, clear of the others, near the middle of the top cell."""
    import klayout.db as database
    import mask_diff
    layout = database.Layout()
    try:
        names = mask_diff.read_layer_names(mask_diff.DEFAULT_LAYER_NAMES)
        layout.read(source)
    except (mask_diff.CannotRun, RuntimeError) as reason:
        sys.exit(f"bad_inputs: {reason}")
    layer = next(key for key, name in names.items() if name == "Metal5.drawing")
    top = layout.top_cell()
    index = layout.layer(*layer)
    metal = database.Region(top.begin_shapes_rec(index))
    centre = top.dbbox().center()
    for step in range(200):
        shape = database.DBox(centre.x + 5 * step, centre.y, centre.x + 5 * step + 10, centre.y + 2)
        if metal.interacting(database.Region(shape.to_itype(layout.dbu))).is_empty():
            break
    else:
        sys.exit(f"bad_inputs: no room for a Metal5 shape near the middle of {source}")
    top.shapes(index).insert(shape)
    layout.write(target)
    print(f"bad_inputs: one Metal5 shape ({layer[0]}/{layer[1]}) at {shape} added to {source} in {target}")


def failed_ir(source, target):
    """The report's ir check marked failed, as a drop over the limit would leave it."""
    report = json.load(open(source))
    if "ir" not in report.get("checks", {}):
        sys.exit(f"bad_inputs: no ir check in {source}")
    report["checks"]["ir"]["status"] = "fail"
    json.dump(report, open(target, "w"))
    print(f"bad_inputs: ir check of {source} marked failed in {target}")


def raise_figure(source, target, pattern, amount, digits, what):
    """The first line matching pattern gets amount added to the figure in its second group."""
    lines = open(source).read().splitlines()
    for index, line in enumerate(lines):
        row = re.match(pattern, line)
        if row:
            lines[index] = f"{row.group(1)}{float(row.group(2)) + amount:.{digits}f}{row.group(3)}"
            break
    else:
        sys.exit(f"bad_inputs: no {what} in {source}")
    open(target, "w").write("\n".join(lines) + "\n")
    print(f"bad_inputs: {what} raised by {amount:g} in {target}")


def clock_power_over(source, target):
    """The clock buffers' row of a power breakdown raised by 7 mW, so that it is over the 7.0 mW goal."""
    raise_figure(source, target, r"(clock buffers and inverters\s+\d+\s+)(\d+\.\d+)(.*)$", 7.0, 2,
                 "clock buffers' row")


def raise_arrival(source, target):
    """The slow corner's core_clk register insertion raised by 2 ns, over the 1.8 ns goal whatever it was."""
    raise_figure(source, target, r"(\S+: slow core_clk\s+registers\s+\d+ pins, insertion )(-?\d+\.\d+)( ns.*)$",
                 2.0, 3, "slow core_clk registers line")


def spread_group(source, target):
    """One register of the inferred gate with the tightest span limit moved 50 um past that limit."""
    import clock_spans
    import liberty
    try:
        cells = liberty.read_cells(clock_spans.DEFAULT_LIBERTY)
        components, nets = clock_spans.read_def(source, with_nets=True)
        masters = {name: master for name, (master, _, _) in components.items()}
        groups = clock_spans.groups(masters, nets, cells)
    except (clock_spans.CannotRun, ValueError, OSError) as reason:
        sys.exit(f"bad_inputs: {reason}")
    limits = {}
    for gate, (registers, buffers) in sorted(groups.items()):
        stages = max(stage for _, stage in registers)
        if stages > 1:
            continue
        leaves = [master for _, master, stage in buffers if stage == stages] if stages else []
        limits[gate] = min((clock_spans.LEAF_SPAN_UM.get(cell, 120.0) for cell in leaves), default=120.0)
    if not limits:
        sys.exit(f"bad_inputs: no inferred gate with at most one buffer level in {source}")
    chosen = min(sorted(limits), key=lambda gate: limits[gate])
    distance = limits[chosen] + 50.0
    register = sorted(name for name, _ in groups[chosen][0])[0]
    text = open(source).read()
    width = int(re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( (\d+) \d+ \)", text, re.M).group(1))
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    lines = text.split("\n")
    start = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
    for index in range(start, len(lines)):
        words = lines[index].split()
        if words[:1] == ["-"] and words[1].replace("\\", "") == register:
            placed = re.search(r"\( (-?\d+) (-?\d+) \)", lines[index])
            x = int(placed.group(1))
            moved = x + int(distance * units) if x < width / 2 else x - int(distance * units)
            moved_place = f"( {moved} {placed.group(2)} )"
            lines[index] = lines[index][:placed.start()] + moved_place + lines[index][placed.end():]
            break
    open(target, "w").write("\n".join(lines))
    print(f"bad_inputs: {register} of {chosen}'s group moved {distance:.0f} um in {target}")


def drop_island(source, target):
    """The spare island farthest from the others leaves the routed DEF, its tie nets with it."""
    lines = open(source).read().splitlines(keepends=True)
    places = {}
    for line in lines:
        match = re.match(r"\s*- spare_(\d+)_\S+ \S+ \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
        if match:
            places.setdefault(match.group(1), (int(match.group(2)), int(match.group(3))))
    if len(places) < 2:
        sys.exit(f"bad_inputs: fewer than two spare islands in {source}")

    def isolation(island):
        x, y = places[island]
        return min((x - ox) ** 2 + (y - oy) ** 2 for other, (ox, oy) in places.items() if other != island)

    victim = max(sorted(places), key=isolation)
    prefix = f"spare_{victim}_"
    kept = []
    section = None
    skipping = False
    dropped = {"COMPONENTS": 0, "NETS": 0}
    for line in lines:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section and words[:1] == ["-"]:
            skipping = words[1].startswith(prefix)
            dropped[section] += skipping
        if not (section and skipping):
            kept.append(line)
        if skipping and line.rstrip().endswith(";"):
            skipping = False
    text = "".join(kept)
    for section, count in dropped.items():
        text = re.sub(rf"^{section} (\d+) ;", lambda match: f"{section} {int(match.group(1)) - count} ;", text,
                      count=1, flags=re.M)
    open(target, "w").write(text)
    print(f"bad_inputs: island {victim} ({dropped['COMPONENTS']} cells, {dropped['NETS']} nets) dropped from "
          f"{source} in {target}")


def drop_segment(source, target):
    """A DEF with the last routing segment of the first routed signal net taken out."""
    text = open(source).read()
    start = text.index("\nNETS ")
    match = re.compile(r"\n\s+NEW [^\n]*\n").search(text, start)
    if not match:
        sys.exit(f"bad_inputs: no routed segment in {source}")
    open(target, "w").write(text[:match.start()] + "\n" + text[match.end():])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("bypass-gates", help=bypass_gates.__doc__)
    command.add_argument("source")
    command.add_argument("target")
    command = commands.add_parser("extra-stage", help=extra_stage.__doc__)
    command.add_argument("source")
    command.add_argument("target")
    command = commands.add_parser("multicycle", help=multicycle.__doc__)
    command.add_argument("source")
    command.add_argument("target")
    command = commands.add_parser("reverse-chain", help=reverse_chain.__doc__)
    command.add_argument("source")
    command.add_argument("target")
    command = commands.add_parser("extra-shape", help=extra_shape.__doc__)
    command.add_argument("source")
    command.add_argument("target")
    command = commands.add_parser("drop-segment", help=drop_segment.__doc__)
    command.add_argument("source")
    command.add_argument("target")
    command = commands.add_parser("failed-ir", help=failed_ir.__doc__)
    command.add_argument("source")
    command.add_argument("target")
    for name, action in (("clock-power-over", clock_power_over), ("raise-arrival", raise_arrival),
                         ("spread-group", spread_group)):
        command = commands.add_parser(name, help=action.__doc__)
        command.add_argument("source")
        command.add_argument("target")
    command = commands.add_parser("drop-island", help=drop_island.__doc__)
    command.add_argument("source")
    command.add_argument("target")
    command = commands.add_parser("cut-chain", help=cut_chain.__doc__)
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("chains")
    command = commands.add_parser("splice-spare", help=splice_spare.__doc__)
    command.add_argument("source")
    command.add_argument("chains")
    command.add_argument("target", help="folder")
    command.add_argument("--used", help="the used-spares list to keep")
    command = commands.add_parser("misname-spares", help=misname_spares.__doc__)
    command.add_argument("source", help="netlist or DEF")
    command.add_argument("target")
    command.add_argument("--used", help="the used-spares list to keep")
    args = parser.parse_args()
    inputs = [args.source] + ([args.chains] if args.command in ("cut-chain", "splice-spare") else [])
    for path in inputs + ([args.used] if getattr(args, "used", None) else []):
        if not os.path.isfile(path):
            sys.exit(f"bad_inputs: missing {path}")
    if args.command == "cut-chain":
        cut_chain(args.source, args.target, args.chains)
        return
    if args.command == "splice-spare":
        splice_spare(args.source, args.chains, args.target, args.used)
        return
    if args.command == "misname-spares":
        misname_spares(args.source, args.target, args.used)
        return
    actions = {"bypass-gates": bypass_gates, "extra-stage": extra_stage, "multicycle": multicycle,
               "reverse-chain": reverse_chain, "failed-ir": failed_ir, "clock-power-over": clock_power_over,
               "raise-arrival": raise_arrival, "spread-group": spread_group, "drop-island": drop_island,
               "extra-shape": extra_shape, "drop-segment": drop_segment}
    actions[args.command](args.source, args.target)


if __name__ == "__main__":
    main()
