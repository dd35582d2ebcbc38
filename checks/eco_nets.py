#!/usr/bin/env python3
"""The nets whose connections or wires differ between the start DEF and the ECO's are exactly those that the
ECO stage cut back or routed.

eco_nets.py --start build/flow/final.def --eco build/eco/final.def --changes build/eco/eco_changes.txt
"""
import argparse
import os
import re
import sys


def fail(message):
    print(f"eco_nets: {message}")
    sys.exit(2)


def nets(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"no NETS section in {path}")
    found = {}
    for statement in text[start:end].split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement[2:].split(None, 1)[0]
        found[name] = re.sub(r"\s+", " ", statement)
    if not found:
        fail(f"no net read from {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--changes", required=True)
    args = parser.parse_args()
    start = nets(args.start)
    eco = nets(args.eco)
    if not os.path.isfile(args.changes):
        fail(f"missing {args.changes}")
    expected = set()
    for line in open(args.changes):
        words = line.split()
        if len(words) >= 2 and words[0] in ("cut", "route"):
            expected.add(words[1])
    if not expected:
        fail(f"no cut or route line in {args.changes}")

    changed = {name for name in set(start) | set(eco) if start.get(name) != eco.get(name)}
    unexpected = sorted(changed - expected)
    untouched = sorted(expected - changed)
    print(f"eco_nets: {len(start)} start nets, {len(eco)} nets after the ECO, {len(changed)} differ, "
          f"{len(expected)} named by the stage")
    for name in unexpected[:10]:
        print(f"eco_nets: changed but not named by the stage: {name}")
    for name in untouched[:10]:
        print(f"eco_nets: named by the stage but unchanged: {name}")
    print(f"FIGURE eco_nets_changed {len(changed)}")
    print(f"FIGURE eco_nets_unexpected {len(unexpected) + len(untouched)}")
    sys.exit(1 if unexpected or untouched else 0)


if __name__ == "__main__":
    main()
