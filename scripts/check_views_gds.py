import os
import re
import sys
from collections import defaultdict

import klayout.db as kdb


def layer_map(lyt):
    """GDS layer and datatype of each LEF/DEF layer name in the kit's KLayout technology."""
    with open(lyt) as file:
        text = file.read()
    found = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        found[name] = (int(layer), int(datatype))
    return found


def read_table(path):
    pins = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:7] != ["pin", "use", "layer", "x0", "y0", "x1", "y1"]:
            sys.exit(f"check_views_gds: {path} has the header {header}")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            pins.append((fields[0], fields[2], tuple(int(value) for value in fields[3:7])))
    return pins


def main():
    gds_file, table_file, design = sys.argv[1:4]
    lyt = os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt")
    layers = layer_map(lyt)
    pins = read_table(table_file)
    failures = []

    layout = kdb.Layout()
    layout.read(gds_file)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        sys.exit(f"check_views_gds: top cells {tops}, expected {design}")
    top = layout.top_cell()

    # The database counts 1,000 units to the micron, the GDS 4,000.
    scale = round(0.001 / layout.dbu)

    def to_database(box):
        values = (box.left, box.bottom, box.right, box.top)
        if any(value % scale for value in values):
            failures.append(f"GDS pin shape {box} is off the 1 nm grid")
        return tuple(value // scale for value in values)

    # OUTLINE
    outline = layers.get("DIEAREA")
    width = max(rect[2] for _, _, rect in pins)
    height = max(rect[3] for _, _, rect in pins)
    if outline is None:
        failures.append("the kit's layer map has no DIEAREA layer")
    else:
        index = layout.find_layer(*outline)
        boxes = [] if index is None else [to_database(shape.bbox()) for shape in top.shapes(index).each()]
        if len(boxes) != 1 or boxes[0][:2] != (0, 0) or boxes[0][2] < width or boxes[0][3] < height:
            failures.append(f"die outline in the GDS is {boxes}")

    # PIN SHAPES
    # Every LEF rectangle is a pin shape of the GDS on the same layer, and
    # every pin shape of the GDS is a LEF rectangle.
    expected = defaultdict(set)
    owners = defaultdict(list)
    for name, layer, rect in pins:
        expected[layer].add(rect)
        owners[layer].append((rect, name))
    pin_layers = sorted({name[:-4] for name in layers if name.endswith(".PIN")})
    counted = 0
    for layer in pin_layers:
        index = layout.find_layer(*layers[layer + ".PIN"])
        found = set()
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    continue
                if not (shape.is_box() or shape.polygon.is_box()):
                    failures.append(f"GDS pin shape on {layer} is no rectangle: {shape}")
                    continue
                found.add(to_database(shape.bbox()))
        counted += len(found)
        for rect in sorted(expected[layer] - found):
            names = sorted({name for box, name in owners[layer] if box == rect})
            failures.append(f"{','.join(names)} on {layer} at {rect} is not a pin shape of the GDS")
        for rect in sorted(found - expected[layer]):
            failures.append(f"GDS pin shape on {layer} at {rect} is in no LEF pin")

    # LABELS
    # Each label lies on a LEF rectangle of the pin it names, and every pin
    # has a label.
    labelled = set()
    label_count = 0
    for layer in pin_layers:
        index = layout.find_layer(*layers[layer + ".LABEL"])
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if not shape.is_text():
                continue
            label_count += 1
            text = shape.text
            x = text.x
            y = text.y
            if x % scale or y % scale:
                failures.append(f"label {text.string} is off the 1 nm grid")
            x //= scale
            y //= scale
            hits = [name for rect, name in owners[layer]
                    if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
            if text.string not in hits:
                failures.append(f"label {text.string} on {layer} at {x} {y} lies on {sorted(set(hits)) or 'no pin'}")
            labelled.add(text.string)
    names = {name for name, _, _ in pins}
    for name in sorted(names - labelled):
        failures.append(f"pin {name} has no label in the GDS")

    print(f"check_views_gds: {len(names)} pins with {sum(len(rects) for rects in expected.values())} LEF rectangles "
          f"against {counted} pin shapes and {label_count} labels of {gds_file}")
    for failure in failures[:20]:
        print(f"check_views_gds: {failure}")
    if len(failures) > 20:
        print(f"check_views_gds: {len(failures) - 20} more failures")
    if failures:
        print("check_views_gds: FAIL")
        sys.exit(1)
    print("check_views_gds: PASS")


if __name__ == "__main__":
    main()
