"""Picture of one supply via stack before and after the landing stage.

    $PYTHON_EXE landing/picture.py BEFORE.gds AFTER.gds X Y IMAGE.png

Cuts a square around (X, Y) um from the final GDS of 1.5 and of 1.6, puts the
two cuts side by side (1.5 on the left) and draws M5, V5, M6, V6 and M7,
M6 as the outline of its merged shapes.
"""
import sys

import klayout.db as kdb
import klayout.lay as klay

from layouts import fail as stop, read_layout

HALF = 0.32         # um, half the side of each cut
GAP = 0.08          # um between the two cuts
IMAGE_WIDTH = 1200
# GDS layer, name, fill colour, dither pattern (the platform's layer map)
# (pattern 1 is a hollow frame, so that M6's outline shows over the rest)
LAYERS = [
    (50, "M5", "#804020", 5),
    (70, "M7", "#206060", 9),
    (55, "V5", "#ffd000", 2),
    (65, "V6", "#ff3030", 3),
    (60, "M6", "#ffffff", 1),
]
LABEL_LAYER = 1000


def fail(message):
    stop("picture", message)


def cut(path, box, target, offset):
    source, top = read_layout("picture", path)
    if abs(source.dbu - target.layout().dbu) > 1e-12:
        fail(f"{path} has a database unit of {source.dbu} um, not {target.layout().dbu}")
    region_box = box.to_itype(source.dbu)
    found = 0
    for number, _, _, _ in LAYERS:
        index = source.find_layer(number, 0)
        if index is None:
            fail(f"{path} has no layer {number}/0")
        # Merged, so that M6 shows the outline that the deck's bend rule reads
        region = (kdb.Region(top.begin_shapes_rec(index)) & kdb.Region(region_box)).merged()
        found += region.count()
        shifted = region.moved(kdb.Vector(int(round(offset / source.dbu)), 0))
        target.shapes(target.layout().layer(number, 0)).insert(shifted)
    if found == 0:
        fail(f"no shape of M5 to M7 near the point in {path}")


def main():
    if len(sys.argv) != 6:
        fail("usage: picture.py BEFORE.gds AFTER.gds X Y IMAGE.png")
    before, after, x, y, image = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
    box = kdb.DBox(x - HALF, y - HALF, x + HALF, y + HALF)
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("stacks")
    shift = 2 * HALF + GAP
    cut(before, box, top, 0.0)
    cut(after, box, top, shift)
    labels = top.shapes(layout.layer(LABEL_LAYER, 0))
    for text, dx in (("1.5", 0.0), ("1.6", shift)):
        labels.insert(kdb.DText(text, kdb.DTrans(x - HALF + dx + 0.05, y + HALF - 0.06)))

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "0.05")
    view.show_layout(layout, False)
    for number, name, color, dither in LAYERS + [(LABEL_LAYER, "label", "#ffffff", 1)]:
        props = klay.LayerPropertiesNode()
        props.source = f"{number}/0"
        props.name = name
        props.fill_color = int(color[1:], 16)
        props.frame_color = int(color[1:], 16)
        props.dither_pattern = dither
        props.transparent = True
        props.width = 3 if name == "M6" else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(kdb.DBox(x - HALF, y - HALF, x + HALF + shift, y + HALF))
    height = int(IMAGE_WIDTH * (2 * HALF) / (2 * HALF + shift))
    view.save_image(image, IMAGE_WIDTH, height)
    print(f"picture: {image}, stack at ({x:.3f}, {y:.3f}) um in {before} and {after}")


main()
