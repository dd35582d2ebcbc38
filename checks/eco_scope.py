#!/usr/bin/env python3
"""The ECO's reach: every cell of the start release's routed netlist is still there with its cell, except the
cells that the ECO stage removed, and every pin of it keeps its net, except the pins that the patch rewired.

eco_scope.py --start build/flow/final.v --eco build/eco/final.v --changes build/eco/eco_changes.txt
"""
import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)


def fail(message):
    print(f"eco_scope: {message}")
    sys.exit(2)


def net(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else re.sub(r"\s+", "", text)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    cells = {}
    for match in INSTANCE.finditer(open(path).read()):
        name = match.group(2).strip().lstrip("\\")
        cells[name] = (match.group(1), {pin.group(1): net(pin.group(2)) for pin in PIN.finditer(match.group(3))})
    if not cells:
        fail(f"no cell read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--write-added", help="write the names of the added cells to this file")
    args = parser.parse_args()
    start = read(args.start)
    eco = read(args.eco)
    if not os.path.isfile(args.changes):
        fail(f"missing {args.changes}")
    removed = set()
    rewired = set()
    for line in open(args.changes):
        if line.startswith("#") or not line.strip():
            continue
        kind, name = line.split(None, 1)
        name = name.strip().replace("\\", "")
        if kind == "removed":
            removed.add(name)
        elif kind == "pin":
            rewired.add(name)
        elif kind in ("net", "place", "clock", "scan", "reach", "cut", "unloaded", "route"):
            continue
        else:
            fail(f"unread line in {args.changes}: {line.strip()}")

    missing = []
    resized = []
    moved = []
    for name, (cell, pins) in start.items():
        if name in removed:
            continue
        if name not in eco:
            missing.append(name)
            continue
        eco_cell, eco_pins = eco[name]
        if eco_cell != cell:
            resized.append(f"{name} {cell} -> {eco_cell}")
        for pin, old_net in pins.items():
            new_net = eco_pins.get(pin)
            if new_net != old_net and f"{name}/{pin}" not in rewired:
                moved.append(f"{name}/{pin} {old_net} -> {new_net}")
    added = sorted(set(eco) - set(start))
    if args.write_added:
        with open(args.write_added, "w") as out:
            out.write("".join(f"{name}\n" for name in added))
    print(f"eco_scope: {len(start)} start cells, {len(removed)} removed by the ECO, {len(added)} added")
    for kind, items in (("missing", missing), ("resized", resized), ("moved off its net", moved)):
        for item in items[:10]:
            print(f"eco_scope: {kind}: {item}")
    print(f"FIGURE eco_start_cells_missing {len(missing)}")
    print(f"FIGURE eco_start_cells_resized {len(resized)}")
    print(f"FIGURE eco_start_pins_moved {len(moved)}")
    sys.exit(1 if missing or resized or moved else 0)


if __name__ == "__main__":
    main()
