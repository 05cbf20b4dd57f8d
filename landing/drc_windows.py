"""Count the distinct 10 um windows that sign-off runs' DRC decks read.

    $PYTHON_EXE landing/drc_windows.py RUN_FOLDER...

Each folder is a sign-off run's output folder (build/signoff/NAME). The
command cuts each window of the die into drc/windowN.gds with the cells and
wires that touch it, and writes no window's place, so this takes the centre
of the cut's small shapes (every layer whose extent is under 20 um) as the
window's. The count is an estimate: two windows whose cuts share a centre
square count once.
"""
import glob
import sys

import klayout.db as kdb

from layouts import fail as stop, read_layout

WINDOW = 10.0   # um, the deck's window
SMALL = 20.0    # um, layers wider or taller than this are straps and rails


def fail(message):
    stop("drc_windows", message)


def window_of(path):
    layout, top = read_layout("drc_windows", path)
    extent = None
    for index in layout.layer_indexes():
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > SMALL or box.height() > SMALL:
            continue
        extent = box if extent is None else extent + box
    if extent is None:
        fail(f"{path} has no shape on a layer under {SMALL} um")
    centre = extent.center()
    return int(centre.x // WINDOW), int(centre.y // WINDOW)


def main():
    if len(sys.argv) < 2:
        fail("usage: drc_windows.py RUN_FOLDER...")
    seen = set()
    for folder in sys.argv[1:]:
        cuts = sorted(glob.glob(f"{folder}/drc/window*.gds"))
        if not cuts:
            fail(f"{folder}/drc holds no window cut")
        windows = {window_of(path) for path in cuts}
        seen |= windows
        print(f"drc_windows: {folder}: {len(cuts)} cuts, {len(windows)} windows")
    print(f"drc_windows: {len(seen)} distinct windows in {len(sys.argv) - 1} runs")


main()
