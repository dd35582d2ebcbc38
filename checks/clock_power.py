#!/usr/bin/env python3
"""Power of the clock network's buffers and inverters on the project's power breakdown (goal: at most 7.0 mW)."""
import argparse
import re
import sys

ROW = "clock buffers and inverters"
TRACED = "clock cells found by tracing the clock nets from core_clk and axi_clk"
LIMIT_MW = 7.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("breakdown", help="output of make power-breakdown")
    parser.add_argument("--limit-mw", type=float, default=LIMIT_MW)
    args = parser.parse_args()

    try:
        lines = open(args.breakdown).read().splitlines()
    except OSError as reason:
        print(f"clock power: missing {args.breakdown} ({reason.strerror})")
        return 2

    # Title, the trace's line and the kind table up to its first blank line
    title = re.match(r"run (.+): (\d+\.\d+) mW in all, ", lines[0]) if lines else None
    if not title:
        print(f"clock power: {args.breakdown} does not begin with a run's total")
        return 1
    if len(lines) < 3 or lines[1] != TRACED or lines[2].split() != ["kind", "cells", "mW", "share"]:
        print(f"clock power: {args.breakdown} has no kind table on traced clock nets (an older breakdown?)")
        return 1
    kinds = {}
    for line in lines[3:]:
        if not line.strip():
            break
        row = re.match(r"(\S.*?)\s+(\d+)\s+(\d+\.\d+)\s+(\d+\.\d)%$", line)
        if not row:
            print(f"clock power: unparsed line in the kind table: {line!r}")
            return 1
        kinds[row.group(1)] = (int(row.group(2)), float(row.group(3)))
    if ROW not in kinds:
        print(f"clock power: no row '{ROW}' in {args.breakdown}")
        return 1

    cells, power = kinds[ROW]
    total = float(title.group(2))
    print(f"clock power: run {title.group(1)}, {cells} clock buffers and inverters of {total:.2f} mW in all")
    print(f"FIGURE clock_buffer_mw {power:.2f}")
    print(f"FIGURE clock_buffer_cells {cells}")
    if power > args.limit_mw:
        print(f"clock power: clock buffers and inverters draw {power:.2f} mW, over {args.limit_mw:.1f} mW")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
