#!/usr/bin/env python3
"""check_bends: the kit's bend rules of the routing metals over the whole die.

The sign-off command runs the kit's KLayout deck in a sample of 10 um
windows of the die (52 of 260 here). This check runs the deck's rules that
forbid a bend in a metal layer (M4.AUX.3 to M7.AUX.3, "M6 may not bend": no
inner corner in the merged shapes of the layer) on every shape of a GDS. It
takes the rules and the layers' GDS numbers from the deck itself, lines of
the forms

    m6 = input(60, 0)
    m6.corners(0..90).sized(1.nm).output("M6.AUX.3", "M6.AUX.3 : M6 may not bend")

and fails on any marker, on a GDS or deck that it cannot read, and on a deck
in which it finds no such rule or a line of that kind that it cannot parse.
The other rules of the deck are not run here.

Usage: check_bends.py GDS [DECK]   (DECK: the flow's asap7.lydrc by default)
"""
import os
import re
import sys

import klayout.db as kdb

SHOWN = 10  # places printed for each rule


def fail(message):
    print(f"check_bends: FAIL {message}")
    sys.exit(1)


def read_rules(deck):
    try:
        text = open(deck).read()
    except OSError as error:
        fail(f"cannot read the deck {deck}: {error.strerror}")
    inputs = {name: (int(layer), int(datatype)) for name, layer, datatype in
              re.findall(r"^(\w+) = input\((\d+), (\d+)\)", text, re.M)}
    rules = []
    for line in text.splitlines():
        if "may not bend" not in line or line.lstrip().startswith("#") or not re.match(r"\s*m\d", line):
            continue
        match = re.fullmatch(r'\s*(m\d)\.corners\(0\.\.90\)\.sized\(1\.nm\)\.output\("([\w.]+)", "[^"]*"\)\s*', line)
        if not match:
            fail(f"a bend rule of {deck} has a form that this check does not read: {line.strip()}")
        name, rule = match.groups()
        if name not in inputs:
            fail(f"rule {rule} of {deck} reads layer {name}, which has no input() line")
        rules.append((rule, name, inputs[name]))
    if not rules:
        fail(f"no metal bend rule found in {deck}")
    return rules


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: check_bends.py GDS [DECK]")
    gds = sys.argv[1]
    deck = sys.argv[2] if len(sys.argv) == 3 else os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "drc", "asap7.lydrc")
    rules = read_rules(deck)
    if not os.path.isfile(gds):
        fail(f"no GDS {gds}")
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells, not one")
    top = tops[0]
    dbu = layout.dbu
    total = 0
    for rule, name, (layer, datatype) in rules:
        index = layout.find_layer(layer, datatype)
        if index is None:
            fail(f"{gds} has no layer {layer}/{datatype} ({name}) for rule {rule}")
        metal = kdb.Region(top.begin_shapes_rec(index))
        metal.merge()
        markers = list(metal.corners(0, 90).each())
        total += len(markers)
        places = "; ".join(f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f})"
                           for box in sorted(marker.bbox() for marker in markers)[:SHOWN])
        print(f"check_bends: {rule} on {layer}/{datatype}: {len(markers)} markers over "
              f"{metal.count()} merged shapes" + (f"; at {places} um" if markers else ""))
    box = top.dbbox()
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"check_bends: {verdict} {total} markers of {len(rules)} rules over the whole layout "
          f"({box.width():.3f} x {box.height():.3f} um) of {gds}")
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
