import math
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

REGISTERS = ("fit_saturated_reg", "status_saturated_reg",
             "u_ring_node.status_saturated_reg", "u_ring_node.copy_saturated_reg")

# Marker layers and colors, picked to stand apart from the routing colors below
KINDS = {
    "logic": (1001, "yellow", "#ffff00", "circle"),
    "register": (1002, "white", "#ffffff", "square"),
    "hold buffer": (1003, "magenta", "#ff40ff", "circle"),
}
HALO_LAYER = 1000
OUTLINE_LAYER = 1010

# Routing colors, dimmed so that the markers stay the brightest shapes
METALS = {1: "#303848", 2: "#1f4f8f", 3: "#2f7f3f", 4: "#8f6f1f",
          5: "#7f3f2f", 6: "#5f3f8f", 7: "#2f7f7f"}

IMAGE_WIDTH = 1600
MARKER_SIZE = 5.0
RING_WIDTH = 0.5
HALO_WIDTH = 0.4
LABEL_HEIGHT = 2.0
LEGEND_HEIGHT = 1.8


def fail(message):
    sys.exit(f"picture: {message}")


def kind_of(name):
    if name in REGISTERS:
        return "register"
    if name.startswith("eco_hold_"):
        return "hold buffer"
    return "logic"


def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not (design and units and die and section):
        fail(f"{path} is no DEF with DESIGN, UNITS, DIEAREA and COMPONENTS")
    scale = 1.0 / int(units.group(1))
    die_box = kdb.DBox(*(int(value) * scale for value in die.groups()))

    # Added cells of the COMPONENTS section
    cells = []
    for statement in section.group(1).split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        name = fields[1].replace("\\", "")
        if not (name.startswith("eco_") or name in REGISTERS):
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not place:
            fail(f"{name} has no placement in {path}")
        x, y = (int(value) * scale for value in place.group(1, 2))
        cells.append((name, fields[2], x, y, place.group(3)))
    return design.group(1), die_box, cells


# Placements from the edit's cell list (name master x y ...) in place of the
# DEF's, to try the picture on a layout that has no added cells
def read_cell_list(path):
    try:
        with open(path) as stream:
            lines = [line.split() for line in stream if line.strip()]
        return [(fields[0], fields[1], float(fields[2]), float(fields[3]), "N") for fields in lines]
    except OSError as error:
        fail(f"cannot read cell list {path}: {error.strerror}")
    except (IndexError, ValueError):
        fail(f"{path} has a line without name, master, x and y")


def marker_polygon(kind, center, size):
    x, y = center.x, center.y
    if KINDS[kind][3] == "square":
        return kdb.DPolygon(kdb.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
    points = [kdb.DPoint(x + size / 2 * math.cos(step * math.pi / 24), y + size / 2 * math.sin(step * math.pi / 24))
              for step in range(48)]
    return kdb.DPolygon(points)


def ring(layout, kind, center, size, width):
    outer = kdb.Region(marker_polygon(kind, center, size + width).to_itype(layout.dbu))
    inner = kdb.Region(marker_polygon(kind, center, size - width).to_itype(layout.dbu))
    return outer - inner


def text_region(layout, text, height, x, y):
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(text, layout.dbu, height / generator.dheight())
    return region.moved(round(x / layout.dbu), round(y / layout.dbu))


def place_label(box, taken, limit):
    width, height = box.width(), box.height()
    for distance in (0.5, 2.0, 4.0, 7.0, 10.0, 14.0):
        for dx, dy in ((1, 0), (1, 1), (1, -1), (0, 1), (0, -1), (-1, 0), (-1, 1), (-1, -1)):
            x = box.center().x + dx * (MARKER_SIZE / 2 + distance) - width * (1 - dx) / 2
            y = box.center().y + dy * (MARKER_SIZE / 2 + distance) - height * (1 - dy) / 2
            candidate = kdb.DBox(x, y, x + width, y + height)
            if limit.contains(candidate.p1) and limit.contains(candidate.p2) and \
               not any(candidate.overlaps(other) for other in taken):
                return candidate, distance > 0.5
    return kdb.DBox(box.right + 0.5, box.bottom, box.right + 0.5 + width, box.bottom + height), False


def main():
    arguments = sys.argv[1:]
    cell_list = None
    if len(arguments) == 5 and arguments[3] == "--cells":
        cell_list = arguments.pop(4)
        arguments.pop(3)
    if len(arguments) != 3:
        fail("usage: picture.py GDS DEF IMAGE [--cells LIST]")
    gds_file, def_file, image_file = arguments

    # Layout and placements
    layout = kdb.Layout()
    try:
        layout.read(gds_file)
    except RuntimeError as error:
        fail(f"cannot read GDS {gds_file}: {error}")
    design, die, cells = read_def(def_file)
    if not layout.has_cell(design):
        fail(f"{gds_file} has no cell {design}, the design of {def_file}")
    top = layout.cell(design)
    if cell_list:
        cells = read_cell_list(cell_list)
    if not cells:
        fail(f"no added cell (eco_* or {', '.join(REGISTERS)}) in {def_file}")

    # Marker centers from the placement and the master's size
    markers = []
    for name, master, x, y, orientation in cells:
        width = height = 0.0
        if layout.has_cell(master):
            size = layout.cell(master).dbbox()
            width, height = size.width(), size.height()
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
        markers.append((name, master, kind_of(name), kdb.DPoint(x + width / 2, y + height / 2)))
    markers.sort(key=lambda marker: (list(KINDS).index(marker[2]), marker[0]))

    # Marker layers of their own
    layers = {kind: layout.layer(kdb.LayerInfo(number, 0, f"eco {kind}")) for kind, (number, *_) in KINDS.items()}
    halo_layer = layout.layer(kdb.LayerInfo(HALO_LAYER, 0, "eco halo"))
    outline_layer = layout.layer(kdb.LayerInfo(OUTLINE_LAYER, 0, "die outline"))

    top.shapes(outline_layer).insert(kdb.Region((die.enlarged(0.3, 0.3).to_itype(layout.dbu))) -
                                     kdb.Region(die.to_itype(layout.dbu)))
    for name, master, kind, center in markers:
        top.shapes(halo_layer).insert(ring(layout, kind, center, MARKER_SIZE, RING_WIDTH + 2 * HALO_WIDTH))
        top.shapes(layers[kind]).insert(ring(layout, kind, center, MARKER_SIZE, RING_WIDTH))

    # Numbered labels, moved off each other and tied back by a line
    frame = die.enlarged(8.0, 4.0)
    taken = [kdb.DBox(center.x - MARKER_SIZE / 2, center.y - MARKER_SIZE / 2,
                      center.x + MARKER_SIZE / 2, center.y + MARKER_SIZE / 2)
             for name, master, kind, center in markers]
    for number, (name, master, kind, center) in enumerate(markers, 1):
        label = text_region(layout, str(number), LABEL_HEIGHT, 0, 0)
        size = label.bbox().to_dtype(layout.dbu)
        box, moved = place_label(kdb.DBox(center.x - size.width() / 2, center.y - size.height() / 2,
                                          center.x + size.width() / 2, center.y + size.height() / 2),
                                 taken, frame)
        taken.append(box)
        top.shapes(layers[kind]).insert(label.moved(round(box.left / layout.dbu), round(box.bottom / layout.dbu)))
        top.shapes(halo_layer).insert(box.enlarged(0.3, 0.3))
        if moved:
            tie = kdb.DPath([center, box.center()], 0.15)
            top.shapes(layers[kind]).insert(tie)

    # Legend under the die
    columns = 3
    rows = -(-len(markers) // columns) + 1
    pitch = LEGEND_HEIGHT * 1.4
    column_width = die.width() / columns
    top_line = die.bottom - 4.0 - pitch
    title = f"{design} routed, {len(markers)} cells added by the ECO: " + \
        ", ".join(f"{kind} {color}" for kind, (number, color, *_) in KINDS.items()) + " (make eco_picture)"
    top.shapes(layers["register"]).insert(text_region(layout, title, LEGEND_HEIGHT, die.left, top_line))
    for number, (name, master, kind, center) in enumerate(markers, 1):
        row, column = (number - 1) % (rows - 1), (number - 1) // (rows - 1)
        line = f"{number:2d} {name} {master.replace('_ASAP7_75t', '')}"
        top.shapes(layers[kind]).insert(text_region(layout, line, LEGEND_HEIGHT, die.left + column * column_width,
                                                    top_line - (row + 1) * pitch))
    legend_bottom = top_line - rows * pitch

    # View with the kit's layer names and the colors above
    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.show_layout(layout, False)
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    if not os.path.isfile(properties):
        fail(f"no layer properties {properties} (set PLATFORM_DIR or FLOW_HOME)")
    view.load_layer_props(properties)
    shown = set()
    node = view.begin_layers()
    while not node.at_end():
        layer = node.current()
        match = re.match(r"\s*\d+\s*/\s*0\s+M(\d)\s+drawing$", layer.name)
        layer.visible = bool(match) and int(match.group(1)) in METALS
        if layer.visible:
            shown.add(int(match.group(1)))
            layer.fill_color = layer.frame_color = int(METALS[int(match.group(1))][1:], 16)
            layer.dither_pattern = 0
            layer.transparent = False
        node.next()
    if shown != set(METALS):
        fail(f"{properties} names no layers M1 to M7")

    # Halo first, so that the markers are drawn over it
    for number, color in [(HALO_LAYER, "#000000"), (OUTLINE_LAYER, "#a0a0a0")] + \
            [(number, color) for number, name, color, shape in KINDS.values()]:
        layer = klay.LayerPropertiesNode()
        layer.source = f"{number}/0@{index + 1}"
        layer.fill_color = layer.frame_color = int(color[1:], 16)
        layer.dither_pattern = 0
        view.insert_layer(view.end_layers(), layer)

    view.max_hier()
    target = kdb.DBox(frame.left, legend_bottom - 2.0, frame.right, frame.top)
    height = round(IMAGE_WIDTH * target.height() / target.width())
    try:
        view.save_image_with_options(image_file, IMAGE_WIDTH, height, 0, 1, 0, target, False)
    except RuntimeError as error:
        fail(f"cannot write {image_file}: {error}")
    print(f"picture: {image_file} with {len(markers)} added cells marked")


if __name__ == "__main__":
    main()
