#!/usr/bin/env python3
"""Marks for the ECO's picture: the used spares from the DEF and the router's new segments.

eco_marks.py --def FINAL.def --used USED_SPARES.txt --paths ECO_ROUTE_PATHS.tcl --out MARKS
"""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--used', required=True)
    parser.add_argument('--paths', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    used = [line.split()[0] for line in open(arguments.used) if line.strip() and not line.startswith('#')]
    text = open(arguments.def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    marks = []
    for name in used:
        match = re.search(r'-\s+' + re.escape(name) + r'\s+\S+\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', components)
        if not match:
            raise SystemExit(f'eco_marks: {name} is not placed in {arguments.def_file}')
        marks.append(f'spare {name} {int(match.group(1)) / units:.3f} {int(match.group(2)) / units:.3f}')

    segments = 0
    for line in open(arguments.paths):
        if not line.startswith('eco_path'):
            continue
        points = [(int(x), int(y)) for x, y in re.findall(r'\{point (-?\d+) (-?\d+)', line)]
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if (x1, y1) != (x2, y2):
                marks.append(f'line {x1 / units:.3f} {y1 / units:.3f} {x2 / units:.3f} {y2 / units:.3f}')
                segments += 1
    if not used or not segments:
        raise SystemExit('eco_marks: no used spare or no new segment to mark')
    with open(arguments.out, 'w') as out:
        out.write('\n'.join(marks) + '\n')
    print(f'eco_marks: {len(used)} used spares and {segments} new segments')


if __name__ == '__main__':
    main()
