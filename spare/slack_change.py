#!/usr/bin/env python3
"""Change of the worst setup and hold slack of each net between two slack lists (name setup hold, in ps)."""
import sys


def read(path):
    found = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"slack_change: {path} line {number} is not 'net setup hold': {line.strip()}")
        found[fields[0]] = [None if value == "INF" else float(value) for value in fields[1:]]
    return found


if len(sys.argv) != 3:
    sys.exit("usage: slack_change.py BEFORE AFTER")
before, after = read(sys.argv[1]), read(sys.argv[2])
if before.keys() != after.keys():
    sys.exit("slack_change: the two lists hold different nets")
for column, label in ((0, "setup"), (1, "hold")):
    pairs = [(after[name][column] - before[name][column], name, before[name][column], after[name][column])
             for name in before if before[name][column] is not None and after[name][column] is not None]
    if not pairs:
        sys.exit(f"slack_change: no net has a {label} slack in both lists")
    pairs.sort()
    near = sum(abs(change) < 5.0 for change, *_ in pairs)
    print(f"{label}: {len(pairs)} nets, worst {min(p[2] for p in pairs):.1f} ps before and {min(p[3] for p in pairs):.1f} ps after, "
          f"change {pairs[0][0]:+.1f} ps ({pairs[0][1]}) to {pairs[-1][0]:+.1f} ps ({pairs[-1][1]}), {near} within 5 ps")
