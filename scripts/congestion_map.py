#!/usr/bin/env python3
"""Print the router's congestion markers as counts on a coarse grid, north at the top."""
import collections
import re
import sys

report, bin_um = sys.argv[1], float(sys.argv[2]) if len(sys.argv) > 2 else 20.0
# the router writes no report where nothing overflows
try:
    text = open(report).read()
except FileNotFoundError:
    text = ""
boxes = re.findall(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\s*\)", text)
print(f"{len(boxes)} overflow markers in {report}")
if not boxes:
    sys.exit(0)
grid = collections.Counter()
for x0, y0, x1, y1 in boxes:
    x = (float(x0) + float(x1)) / 2
    y = (float(y0) + float(y1)) / 2
    grid[int(x // bin_um), int(y // bin_um)] += 1
columns = range(max(c for c, _ in grid) + 1)
for row in reversed(range(max(r for _, r in grid) + 1)):
    print(f"{row * bin_um:6.0f} " + " ".join(f"{grid.get((column, row), 0):5d}" for column in columns))
print("       " + " ".join(f"{column * bin_um:5.0f}" for column in columns))
