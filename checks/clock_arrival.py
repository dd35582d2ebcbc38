#!/usr/bin/env python3
"""Mean register clock arrival of each clock at the slow corner, from the flow's clock report of the routed
database on extracted wires (goal: at most 1.8 ns for core_clk and for axi_clk)."""
import argparse
import re
import sys

SUMMARY = re.compile(r"(\S+): (\S+) (\S+)\s+(registers|macros)\s+(\d+) pins, insertion (-?\d+\.\d+) ns, "
                     r"from (-?\d+\.\d+) to (-?\d+\.\d+), spread (-?\d+\.\d+)$")
DETAIL = re.compile(r"  (earliest|latest): ")
LIMIT_NS = 1.8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the flow's final_clocks.rpt")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--clocks", default="core_clk,axi_clk", help="clocks, comma separated")
    parser.add_argument("--limit-ns", type=float, default=LIMIT_NS)
    args = parser.parse_args()

    try:
        lines = open(args.report).read().splitlines()
    except OSError as reason:
        print(f"clock arrival: missing {args.report} ({reason.strerror})")
        return 2

    found = {}
    for number, line in enumerate(lines, 1):
        if DETAIL.match(line):
            continue
        summary = SUMMARY.match(line)
        if not summary:
            print(f"clock arrival: {args.report}:{number}: unparsed line {line[:80]!r}")
            return 1
        stage, corner, clock, kind = summary.group(1, 2, 3, 4)
        if stage != args.stage:
            print(f"clock arrival: {args.report}:{number}: stage {stage}, not {args.stage}")
            return 1
        key = (corner, clock, kind)
        if key in found:
            print(f"clock arrival: {args.report}:{number}: second line for {corner} {clock} {kind}")
            return 1
        found[key] = (int(summary.group(5)), float(summary.group(6)), float(summary.group(9)))

    missed = []
    for clock in args.clocks.split(","):
        key = (args.corner, clock, "registers")
        if key not in found:
            print(f"clock arrival: no {args.corner} {clock} registers line in {args.report}")
            return 1
        pins, mean, spread = found[key]
        print(f"clock arrival: {clock} at {args.corner}, {pins} register pins, spread {spread:.3f} ns")
        print(f"FIGURE clock_arrival_{args.corner}_{clock}_ns {mean:.3f}")
        if mean > args.limit_ns:
            missed.append(f"{clock} {mean:.3f} ns")
    if missed:
        print(f"clock arrival: mean register arrival over {args.limit_ns:.1f} ns: {', '.join(missed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
