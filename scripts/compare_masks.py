#!/usr/bin/env python3
# Mask comparison of two merged layouts

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
SHAPE_DIFFERENCES = ("polygon", "path", "box", "text", "edge", "edge_pair")


class CompareError(Exception):
    pass


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def say(message):
    print(f"mask compare: {message}", flush=True)


def layer_names(platform):
    """Kit names by (layer, datatype): the technology file's layer map, then the layer properties for the rest."""
    technology = platform / "KLayout" / "asap7.lyt"
    properties = platform / "KLayout" / "asap7.lyp"
    for path in (technology, properties):
        if not path.is_file():
            raise CompareError(f"no KLayout file {path} in the kit")
    names = {}

    # Take the base layers (well, fin, gate) from the layer properties, such as "7 / 2 Gate label"
    for element in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", element.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", element.findtext("name") or "").split()
        if not source or not words:
            continue
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            name = "_".join(words[:-1]) + PURPOSES[words[-1].lower()]
        else:
            name = "_".join(words)
        names[(int(source[1]), int(source[2]))] = name

    # Let the layer map of the technology file win, since the merge writes by it (M2.PIN : 20/251)
    maps = [element.text or "" for element in ElementTree.parse(technology).getroot().iter("layer-map")]
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", max(maps, key=len, default="")):
        names[(int(layer), int(datatype))] = name
    return names


def read_layout(path, top_name, side):
    if not Path(path).is_file():
        raise CompareError(f"{side} layout {path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"{side} layout {path} is unreadable: {error}") from error
    top = layout.cell(top_name)
    if top is None:
        found = " ".join(cell.name for cell in layout.top_cells()) or "none"
        raise CompareError(f"{side} layout {path} has no cell {top_name} (top cells: {found})")
    return layout, top


def flat_counts(layout, top):
    """Shapes and texts per (layer, datatype) with the top cell flattened, from each cell's placement count."""
    placements = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = placements.get(index)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += count * instance.size()
    shapes, texts = Counter(), Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        key = (info.layer, info.datatype)
        for index, count in placements.items():
            cell_shapes = layout.cell(index).shapes(layer)
            if cell_shapes.is_empty():
                continue
            shapes[key] += count * cell_shapes.size()
            texts[key] += count * sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
    return shapes, texts


def hierarchy_differences(base, base_top, eco, eco_top):
    """Layers on which the two trees differ cell by cell, or None when a difference cannot be tied to layers.

    A layer left out has equal masks once flattened. A flagged layer still needs the flat XOR, because a
    difference in the hierarchy can vanish in the merged layout."""
    flagged = set()
    state = {"layer": None, "everything": False}
    layers_below = {}

    def flag_cell(layout, index):
        if (id(layout), index) not in layers_below:
            cell = layout.cell(index)
            layers_below[(id(layout), index)] = {
                (layout.get_info(layer).layer, layout.get_info(layer).datatype)
                for layer in layout.layer_indexes() if not cell.bbox_per_layer(layer).empty()}
        flagged.update(layers_below[(id(layout), index)])

    def begin_layer(info, base_layer, eco_layer):
        state["layer"] = (info.layer, info.datatype)

    def shape_difference():
        if state["layer"] is None:
            state["everything"] = True
        else:
            flagged.add(state["layer"])

    def flag_everything(*arguments):
        state["everything"] = True

    comparison = db.LayoutDiff()
    comparison.on_begin_layer = begin_layer
    for kind in SHAPE_DIFFERENCES:
        setattr(comparison, f"on_begin_{kind}_differences", shape_difference)
    comparison.on_layer_in_a_only = lambda info: flagged.add((info.layer, info.datatype))
    comparison.on_layer_in_b_only = lambda info: flagged.add((info.layer, info.datatype))
    comparison.on_instance_in_a_only = lambda array, property_id: flag_cell(base, array.cell_index)
    comparison.on_instance_in_b_only = lambda array, property_id: flag_cell(eco, array.cell_index)
    comparison.on_cell_in_a_only = lambda cell: flag_cell(base, cell.cell_index())
    comparison.on_cell_in_b_only = lambda cell: flag_cell(eco, cell.cell_index())
    comparison.on_dbu_differs = flag_everything
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.NoTextOrientation | db.LayoutDiff.NoTextDetails)
    same = comparison.compare(base_top, eco_top, flags)
    if state["everything"] or (not same and not flagged):
        return None
    return flagged


def xor_region(base_top, base_layer, eco_top, eco_layer, dbu, threads, tile):
    """The XOR of one layer of the two flattened tops, tile by tile."""
    processor = db.TilingProcessor()
    processor.input("base", base_top.begin_shapes_rec(base_layer))
    processor.input("eco", eco_top.begin_shapes_rec(eco_layer))
    processor.dbu = dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, base ^ eco)")
    processor.execute("mask XOR")
    return difference


def flat_texts(layout, top, layer):
    """Every text of one layer with the top cell flattened, by string and place in um."""
    found = Counter()
    iterator = top.begin_shapes_rec(layer)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, round(text.x * layout.dbu, 6), round(text.y * layout.dbu, 6))] += 1
        iterator.next()
    return found


def layer_index(layout, key):
    """The layout's index for (layer, datatype), made empty where the layout lacks it."""
    index = layout.find_layer(*key)
    return layout.layer(*key) if index is None else index


def compare(arguments, names):
    start = time.monotonic()
    say(f"reading base {arguments.base}")
    base, base_top = read_layout(arguments.base, arguments.top, "base")
    say(f"reading ECO {arguments.eco}")
    eco, eco_top = read_layout(arguments.eco, arguments.top, "ECO")
    dbu = min(base.dbu, eco.dbu)
    say(f"read both in {time.monotonic() - start:.1f} s, base {base_top.dbbox()}, ECO {eco_top.dbbox()} um")

    # Find the layers that differ anywhere in the hierarchy
    keys = sorted({(info.layer, info.datatype) for layout in (base, eco) for info in layout.layer_infos()})
    step = time.monotonic()
    flagged = None if arguments.full else hierarchy_differences(base, base_top, eco, eco_top)
    if flagged is None:
        flagged = set(keys)
        say(f"every one of {len(keys)} layers goes to the flat XOR")
    else:
        say(f"cell-by-cell compare in {time.monotonic() - step:.1f} s: {len(flagged)} of {len(keys)} layers "
            f"differ in the hierarchy ({' '.join(names.get(key, '%d/%d' % key) for key in sorted(flagged)) or 'none'})")

    # Count the flattened shapes
    step = time.monotonic()
    base_shapes, base_texts = flat_counts(base, base_top)
    eco_shapes, eco_texts = flat_counts(eco, eco_top)
    say(f"flat shape counts in {time.monotonic() - step:.1f} s: base {sum(base_shapes.values())}, "
        f"ECO {sum(eco_shapes.values())}")

    # Compare layer by layer
    rows = []
    for number, key in enumerate(keys, 1):
        step = time.monotonic()
        name = names.get(key, f"{key[0]}/{key[1]}")
        area, labels, where = 0.0, 0, ""
        if key in flagged:
            base_layer, eco_layer = layer_index(base, key), layer_index(eco, key)
            difference = xor_region(base_top, base_layer, eco_top, eco_layer, dbu, arguments.threads,
                                    arguments.tile)
            area = difference.area() * dbu * dbu
            if not difference.is_empty():
                box = difference.bbox().to_dtype(dbu)
                pieces = plural(difference.merged().count(), "piece")
                where = (f", {pieces} within ({box.left:.3f}, {box.bottom:.3f}) to "
                         f"({box.right:.3f}, {box.top:.3f}) um")
            if base_texts[key] or eco_texts[key]:
                base_found = flat_texts(base, base_top, base_layer)
                eco_found = flat_texts(eco, eco_top, eco_layer)
                labels = sum((base_found - eco_found).values()) + sum((eco_found - base_found).values())
                if labels:
                    where += f", {plural(labels, 'label')} differ"
            method = "flat XOR"
        else:
            method = "same hierarchy"
        changed = area > 0 or labels > 0
        rows.append((key, name, base_shapes[key], eco_shapes[key], area, labels, changed))
        say(f"[{number}/{len(keys)}] {key[0]}/{key[1]} {name}: base {base_shapes[key]}, ECO {eco_shapes[key]} "
            f"shapes, XOR {area:.6f} um2{where} ({method}, {time.monotonic() - step:.1f} s)"
            f"{' CHANGED' if changed else ''}")
    say(f"compared {len(keys)} layers in {time.monotonic() - start:.1f} s")
    return rows


def table(rows):
    lines = [f"{'layer':<8} {'name':<12} {'base shapes':>12} {'ECO shapes':>12} {'XOR um2':>14} {'labels':>7}  result"]
    for key, name, base_count, eco_count, area, labels, changed in rows:
        lines.append(f"{key[0]:>3}/{key[1]:<4} {name:<12} {base_count:>12} {eco_count:>12} {area:>14.6f} "
                     f"{labels:>7}  {'changed' if changed else 'same'}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare two merged layouts layer by layer.")
    parser.add_argument("--base", required=True, help="GDS of the base level")
    parser.add_argument("--eco", required=True, help="GDS of the ECO level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed", required=True, help="comma-separated layers the ECO may change, such as M2,V1")
    parser.add_argument("--report", help="file for the layer table and the verdict")
    parser.add_argument("--platform", help="the kit's folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--tile", type=float, default=20.0, help="XOR tile size in um")
    parser.add_argument("--full", action="store_true", help="XOR every layer flat, also where the hierarchy matches")
    arguments = parser.parse_args()

    allowed = {name.strip() for name in arguments.allowed.split(",") if name.strip()}
    lines = []
    try:
        platform = arguments.platform or (os.environ.get("FLOW_HOME") and
                                          os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
        if not platform:
            raise CompareError("give --platform or set FLOW_HOME to find the kit's layer names")
        names = layer_names(Path(platform))
        rows = compare(arguments, names)
        lines = table(rows)
        changed = [(key, name) for key, name, *_, is_changed in rows if is_changed]
        outside = [name for key, name in changed if name not in allowed and f"{key[0]}/{key[1]}" not in allowed]
        listed = " ".join(name for _, name in changed) or "none"
        lines.append(f"changed layers: {listed}")
        lines.append(f"allowed layers: {','.join(sorted(allowed)) or 'none'}")
        if outside:
            verdict = f"FAIL: {plural(len(outside), 'changed layer')} outside the allowed ones: {' '.join(outside)}"
        elif changed:
            verdict = f"PASS: {plural(len(changed), 'changed layer')}, all allowed"
        else:
            verdict = "PASS: no layer changed"
    except CompareError as error:
        verdict = f"FAIL: {error}"
    except Exception as error:
        verdict = f"FAIL: the comparison stopped: {type(error).__name__}: {error}"

    for line in lines:
        print(line)
    say(verdict)
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join(lines + [f"mask compare: {verdict}"]) + "\n")
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
