#!/usr/bin/env python3
# Read-back of a handed-off GDS against its abstract

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def read_layer_map(lyt):
    """Name to (layer, datatype) from the technology file's layer map, such as M5.PIN : 50/251."""
    text = max((element.text or "" for element in ElementTree.parse(lyt).getroot().iter("layer-map")), key=len)
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def read_pins(path):
    """The macro line and the pins that the abstract check wrote: name, direction, use, layer and first shape."""
    macro = None
    pins = {}
    with open(path) as table:
        for line in table:
            words = line.split()
            if words[0] == "macro":
                macro = (words[1], float(words[2]), float(words[3]))
            elif words[0] == "pin":
                name, direction, use, layer = words[1:5]
                box = [float(value) for value in words[5:9]]
                pins[name] = (direction, use, layer, box)
    return macro, pins


def main():
    parser = argparse.ArgumentParser(description="Compare a GDS with the pins and size of its LEF.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--pins", required=True, help="pin table written by flow/views_check_abstract.tcl")
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology file")
    arguments = parser.parse_args()

    results = {"passed": 0, "failed": 0}

    def judge(ok, message):
        results["passed" if ok else "failed"] += 1
        print(f"views check: {'pass' if ok else 'FAIL'}: {message}", flush=True)

    layer_map = read_layer_map(arguments.lyt)
    (macro, width, height), pins = read_pins(arguments.pins)
    print(f"views check: reading {arguments.gds} for {macro}, {len(pins)} pins", flush=True)

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    judge(tops == [macro], f"{arguments.gds} has the one top cell {macro} (found {', '.join(tops) or 'none'})")
    top = layout.cell(macro)
    if top is None:
        print(f"views check: gds: {results['passed']} passed, {results['failed'] + 1} failed")
        return 1

    # Take the outline from the die area or the boundary layer, whichever the layout has
    outline = None
    for name in ("DIEAREA", "BOUNDARY"):
        index = layout.find_layer(*layer_map[name])
        if index is not None and not top.bbox_per_layer(index).empty():
            outline = top.dbbox_per_layer(index)
            print(f"views check: outline on {name} {layer_map[name][0]}/{layer_map[name][1]}: {outline}")
            break
    judge(outline is not None, "the GDS has an outline on the die area or boundary layer")
    if outline is not None:
        size = (round(outline.width(), 3), round(outline.height(), 3))
        judge(size == (width, height) and outline.left == 0 and outline.bottom == 0,
              f"outline {size[0]:.3f} x {size[1]:.3f} um at ({outline.left}, {outline.bottom}), "
              f"LEF {width:.3f} x {height:.3f} um at the origin")
        judge(outline.contains(top.dbbox().p1) and outline.contains(top.dbbox().p2),
              f"every shape lies inside the outline (cell box {top.dbbox()})")

    # Find each pin's label on its metal, and the pin shape under it
    found = {}
    for name, (layer, datatype) in layer_map.items():
        metal, _, purpose = name.partition(".")
        if purpose not in ("LABEL", "PIN"):
            continue
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            found.setdefault(text.string, []).append((metal, db.DPoint(text.x, text.y)))

    def under_pin_shape(metal, point):
        for purpose in ("PIN", ""):
            index = layout.find_layer(*layer_map[f"{metal}.{purpose}" if purpose else metal])
            if index is None:
                continue
            probe = db.DBox(point, point).enlarged(0.001, 0.001)
            if any(True for _ in top.begin_shapes_rec_touching(index, probe)):
                return True
        return False

    missing = [name for name in pins if name not in found]
    misplaced = []
    for name, (direction, use, layer, box) in pins.items():
        if name not in found:
            continue
        labels = found[name]
        if not any(metal == layer and under_pin_shape(metal, point) for metal, point in labels):
            misplaced.append(f"{name} on {'/'.join(sorted({metal for metal, _ in labels}))}, LEF {layer}")
        elif use not in ("POWER", "GROUND"):
            lef_box = db.DBox(*box)
            if not any(metal == layer and lef_box.contains(point) for metal, point in labels):
                misplaced.append(f"{name} label outside the LEF shape {lef_box}")
    extra = sorted(set(found) - set(pins))
    judge(not missing, f"every LEF pin has a label in the GDS ({len(missing)} missing: {' '.join(missing[:5])})")
    judge(not misplaced, f"every label lies on a pin shape of the LEF pin's layer and place ({len(misplaced)} not)")
    for line in misplaced[:10]:
        print(f"views check:   {line}")
    judge(not extra, f"no label names a pin that the LEF lacks ({len(extra)}: {' '.join(extra[:5])})")

    layers = {}
    for name, labels in found.items():
        for metal in {metal for metal, _ in labels}:
            layers[metal] = layers.get(metal, 0) + 1
    print("views check: labels by layer: " + ", ".join(f"{metal} {count}" for metal, count in sorted(layers.items())))
    print(f"views check: gds: {results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
