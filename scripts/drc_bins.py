#!/usr/bin/env python3
"""Counts a detailed-route violation report by type and layer, and by place on a coarse grid."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--grid", type=float, default=25.0, help="grid pitch in um")
parser.add_argument("--top", type=int, default=12)
args = parser.parse_args()

violation = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
box = re.compile(r"bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s+(\S+)")

by_kind = collections.Counter()
by_place = collections.Counter()
kind = None
count = 0
with open(args.report) as report:
    for line in report:
        match = violation.match(line)
        if match:
            kind = match.group(1)
            continue
        match = box.search(line)
        if match:
            if kind is None:
                sys.exit("drc_bins: a box without a violation type: " + line.strip())
            x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
            layer = match.group(5)
            by_kind[(kind, layer)] += 1
            cell = (int((x1 + x2) / 2 // args.grid), int((y1 + y2) / 2 // args.grid))
            by_place[cell] += 1
            count += 1
            kind = None

if count == 0:
    sys.exit("drc_bins: no violation found in " + args.report)

print("%d violations" % count)
print("By type and layer:")
for (name, layer), number in by_kind.most_common(args.top):
    print("  %7d  %-28s %s" % (number, name, layer))
print("By %.0f um square (x, y of the lower-left corner):" % args.grid)
for (column, row), number in by_place.most_common(args.top):
    print("  %7d  (%6.1f, %6.1f)" % (number, column * args.grid, row * args.grid))
