#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

# A CHANGE THE SIZE OF THE STATUS FLAG OF 1.3
# Logic gates in all and the kinds that it used, scan flops and buffers
LOGIC_TOTAL = 12
LOGIC_KINDS = {"INV": 2, "AOI21": 2, "AO21": 2, "AND2": 1, "OR2": 1, "OR3": 1, "AOI22": 1, "AO31": 1}
FLOPS = 4
BUFFERS = 4
MIX = {"INV", "NAND2", "NOR2", "AND2", "OR2", "NAND3", "NOR3", "AND3", "OR3", "AOI21", "OAI21",
       "AOI22", "OAI22", "AO21", "AO31", "AO22", "XOR2"}


def fail(message):
    print(f"check_spares: FAIL {message}")
    sys.exit(1)


def kind(master):
    found = re.match(r"([A-Z]+[0-9]*)x", master)
    if not found:
        return None
    name = found.group(1)
    if name.startswith("SDFH"):
        return "FLOP"
    if name == "BUF":
        return "BUF"
    return name if name in MIX else None


parser = argparse.ArgumentParser()
parser.add_argument("points")
parser.add_argument("--radius", type=float, default=25.0)
parser.add_argument("--leave-out", default="", help="cluster prefix whose spares are not counted")
arguments = parser.parse_args()

cells, spares = [], []
try:
    lines = open(arguments.points).read().splitlines()
except OSError as error:
    fail(f"cannot read {arguments.points}: {error.strerror}")
for number, line in enumerate(lines, 1):
    fields = line.split()
    try:
        if fields[0] == "cell" and len(fields) == 5:
            cells.append((fields[1], float(fields[3]), float(fields[4])))
        elif fields[0] == "spare" and len(fields) == 6:
            spares.append((fields[1], fields[2], float(fields[3]), float(fields[4]), fields[5] == "1"))
        else:
            raise ValueError
    except (IndexError, ValueError):
        fail(f"{arguments.points} line {number} is not a cell or a spare: {line}")
if not cells or not spares:
    fail(f"{len(cells)} cells and {len(spares)} spares in {arguments.points}")

# FREE SPARES BY KIND
columns = ["LOGIC", *LOGIC_KINDS, "FLOP", "BUF"]
counted, places = [], []
for name, master, x, y, free in spares:
    if not free or (arguments.leave_out and name.startswith(arguments.leave_out)):
        continue
    what = kind(master)
    if what is None:
        continue
    row = [0] * len(columns)
    if what in ("FLOP", "BUF"):
        row[columns.index(what)] = 1
    else:
        row[0] = 1
        if what in LOGIC_KINDS:
            row[columns.index(what)] = 1
    counted.append(row)
    places.append((x, y))
needs = numpy.array([LOGIC_TOTAL, *LOGIC_KINDS.values(), FLOPS, BUFFERS])
counted = numpy.array(counted)
places = numpy.array(places)
print(f"check_spares: {len(cells)} cells, {len(spares)} spares, {len(places)} free spares of the mix counted, "
      f"radius {arguments.radius} um (Manhattan, centre to centre)")

# COUNTS WITHIN THE RADIUS OF EACH CELL
centres = numpy.array([(x, y) for _, x, y in cells])
margins = numpy.empty(len(cells), dtype=int)
found = numpy.empty((len(cells), len(columns)), dtype=int)
for start in range(0, len(cells), 4096):
    block = centres[start:start + 4096]
    near = (numpy.abs(block[:, None, 0] - places[None, :, 0]) + numpy.abs(block[:, None, 1] - places[None, :, 1])
            <= arguments.radius)
    found[start:start + 4096] = near.astype(int) @ counted
    margins[start:start + 4096] = (found[start:start + 4096] - needs).min(axis=1)
short = numpy.flatnonzero(margins < 0)
worst = int(numpy.lexsort((found[:, 0], margins))[0])
name, x, y = cells[worst]
counts = ", ".join(f"{column.lower()} {count}/{need}" for column, count, need in zip(columns, found[worst], needs))
print(f"check_spares: worst point {name} at ({x:.2f}, {y:.2f}): {counts}")
if len(short):
    print(f"check_spares: FAIL {len(short)} of {len(cells)} cells lack spares within {arguments.radius} um")
    sys.exit(1)
print(f"check_spares: PASS every cell has a change's spares within {arguments.radius} um")
