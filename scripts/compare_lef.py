#!/usr/bin/env python3
"""Usage: compare_lef.py REFERENCE.lef NEW.lef"""
import re
import sys
from collections import Counter


def fail(message):
    print(f"compare_lef: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    macro = None
    size = None
    shapes = Counter()
    pins = {}
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                fail(f"{path} line {number}: a second MACRO")
            macro = words[1]
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            section = "pin"
            pins[pin] = {}
        elif words[0] == "OBS":
            section = "obs"
            pin = None
        elif words[0] in ("DIRECTION", "USE", "SHAPE") and section == "pin":
            pins[pin][words[0]] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None or section is None:
                fail(f"{path} line {number}: a shape outside a layer")
            owner = f"PIN {pin}" if section == "pin" else "OBS"
            shapes[(owner, layer, words[0], tuple(words[1:]))] += 1
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = None
            layer = None
        elif words[0] == "VIA":
            fail(f"{path} line {number}: VIA shapes are not compared")
    if macro is None or size is None:
        fail(f"{path} has no MACRO with a SIZE")
    if not shapes:
        fail(f"{path} has no shapes")
    return macro, size, pins, shapes


reference = read(sys.argv[1]) if len(sys.argv) == 3 else fail("usage: compare_lef.py REFERENCE.lef NEW.lef")
new = read(sys.argv[2])
differences = []
for name, index in (("macro", 0), ("size", 1)):
    if reference[index] != new[index]:
        differences.append(f"{name} {reference[index]} against {new[index]}")
for pin in sorted(set(reference[2]) | set(new[2])):
    if reference[2].get(pin) != new[2].get(pin):
        differences.append(f"pin {pin}: {reference[2].get(pin)} against {new[2].get(pin)}")
missing = reference[3] - new[3]
added = new[3] - reference[3]
for shape, count in sorted(missing.items()):
    differences.append(f"only in {sys.argv[1]}: {count} x {' '.join(shape[:3])} {' '.join(shape[3])}")
for shape, count in sorted(added.items()):
    differences.append(f"only in {sys.argv[2]}: {count} x {' '.join(shape[:3])} {' '.join(shape[3])}")
print(f"compare_lef: {reference[0]} {reference[1][0]} x {reference[1][1]}, {len(reference[2])} pins, "
      f"{sum(reference[3].values())} shapes against {len(new[2])} pins, {sum(new[3].values())} shapes")
for line in differences[:20]:
    print(line)
if differences:
    fail(f"{len(differences)} differences")
print("compare_lef: PASS, equal shape for shape")
