#!/usr/bin/env python3
"""Standby standard-cell power against full load (target: at most 15%), from two runs of the sign-off's power
analysis on the routed layout, each over its window of the standby run."""
import argparse
import hashlib
import json
import os
import sys

STANDBY_LIMIT_PCT = 15.0
LENGTH_TOLERANCE = 0.1


class CannotRun(Exception):
    pass


def read_report(path, window, layout_dir):
    """Standard-cell power, window length and layout of one power run."""
    if not os.path.isfile(path):
        raise CannotRun(f"missing {path}, the {window} report")
    try:
        report = json.load(open(path))
    except ValueError as reason:
        raise CannotRun(f"{path} is not a report ({reason})")
    power = report.get("checks", {}).get("power")
    if not power:
        raise CannotRun(f"{path} has no power check")
    for item in power.get("items", []):
        if item.get("name") == "total" or item.get("status") != "pass":
            print(f"power: {window}: {item.get('name')} {item.get('status')}: {item.get('text')}")
    if power.get("status") != "pass":
        raise CannotRun(f"the power check of {path} did not pass ({power.get('status')})")
    figures = report.get("figures", {})
    values = {}
    for name in ("power_mw", "macro_power_mw", "clock_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise CannotRun(f"{path} has no figure {name}")
        values[name] = float(figures[name])
    layout = {name: digest for name, digest in report.get("inputs", {}).items()
              if name.startswith(layout_dir.rstrip("/") + "/")}
    if not layout:
        raise CannotRun(f"{path} names no layout among its inputs")
    return values, layout


def stale_files(layout):
    """Layout files that changed since the run read them."""
    stale = []
    for name, digest in sorted(layout.items()):
        if not os.path.isfile(name):
            raise CannotRun(f"missing {name}, which the power runs read")
        hasher = hashlib.sha256()
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
        if hasher.hexdigest() != digest:
            stale.append(name)
    return stale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--standby", required=True, help="report.json of the standby window")
    parser.add_argument("--full", required=True, help="report.json of the full-load window")
    parser.add_argument("--layout-dir", default="build/flow", help="folder of the routed layout that both read")
    args = parser.parse_args()

    try:
        standby, standby_layout = read_report(args.standby, "standby", args.layout_dir)
        full, full_layout = read_report(args.full, "full load", args.layout_dir)
        stale = stale_files(standby_layout)
    except CannotRun as reason:
        print(f"power: cannot run: {reason}")
        return 2

    standby_cells = standby["power_mw"] - standby["macro_power_mw"]
    full_cells = full["power_mw"] - full["macro_power_mw"]
    share = 100.0 * standby_cells / full_cells if full_cells > 0 else float("inf")
    print(f"FIGURE standby_stdcell_mw {standby_cells:.4f}")
    print(f"FIGURE full_load_stdcell_mw {full_cells:.4f}")
    print(f"FIGURE standby_share_pct {share:.2f}")
    print(f"power: standby {standby_cells:.4f} mW in cells ({standby['clock_power_mw']:.4f} mW clock) over "
          f"{standby['workload_ns']:.0f} ns, full load {full_cells:.4f} mW ({full['clock_power_mw']:.4f} mW clock) "
          f"over {full['workload_ns']:.0f} ns")

    # Both windows from the current layout and of about one length
    problems = []
    if standby_layout != full_layout:
        problems.append("the two reports come from different layouts")
    if stale:
        problems.append(f"{', '.join(stale)} changed since the power runs")
    longer = max(standby["workload_ns"], full["workload_ns"])
    if abs(standby["workload_ns"] - full["workload_ns"]) > LENGTH_TOLERANCE * longer:
        problems.append(f"the windows differ in length by more than {100 * LENGTH_TOLERANCE:.0f}%")
    if share > STANDBY_LIMIT_PCT:
        problems.append(f"standby is {share:.2f}% of full load, over {STANDBY_LIMIT_PCT:.0f}%")
    for problem in problems:
        print(f"power: {problem}")
    print(f"power: {'FAIL' if problems else 'pass'} (standby at most {STANDBY_LIMIT_PCT:.0f}% of full load)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
