"""GDS reading shared by the landing stage's picture and window scripts."""
import sys

import klayout.db as kdb


def fail(tool, message):
    sys.exit(f"{tool}: {message}")


def read_layout(tool, path):
    """The layout of a GDS file and its one top cell, or a stop with the reason."""
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(tool, f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(tool, f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]
