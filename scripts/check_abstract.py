#!/usr/bin/env python3
# Drop-in check of an abstract: a candidate's LEF (and routed DEF's M9 supply straps) against a released one's

import argparse
import collections
import sys
import time
from decimal import Decimal, InvalidOperation


class InputError(Exception):
    """A file that cannot be read or parsed: the check fails, it never passes."""


def number(word, where):
    """A LEF or DEF number as an exact decimal (203.04 equals 203.040; nothing is rounded)."""
    try:
        value = Decimal(word)
    except InvalidOperation:
        value = None
    if value is None or not value.is_finite():
        raise InputError(f"{where}: not a number: {word!r}")
    return value


def read_lines(path):
    """The lines of a text file, or an InputError if it cannot be read."""
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")


def statement(words, where, least, most=None):
    """Words of a one-line statement without its ';', or an error if the line is not exactly one statement."""
    if words[-1] != ";" or words.count(";") != 1 or not least <= len(words) - 2 <= (most or least):
        raise InputError(f"{where}: cannot parse: {' '.join(words)}")
    return words[1:-1]


def port_shape(words, layer, where):
    """One shape of a PORT: (layer, kind, mask, coordinates), coordinates exact; a RECT's corners in order."""
    kind, args = words[0], statement(words, where, 3, 99)
    mask = None
    if args[0] == "MASK":
        mask, args = args[1], args[2:]
    if kind == "VIA":
        if len(args) != 3:
            raise InputError(f"{where}: cannot parse: {' '.join(words)}")
        return ("VIA " + args[2], kind, mask, (number(args[0], where), number(args[1], where)))
    if layer is None:
        raise InputError(f"{where}: {kind} before any LAYER")
    values = tuple(number(word, where) for word in args)
    if kind == "RECT":
        if len(values) != 4:
            raise InputError(f"{where}: cannot parse: {' '.join(words)}")
        x1, y1, x2, y2 = values
        values = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    elif len(values) < 6 or len(values) % 2:
        raise InputError(f"{where}: cannot parse: {' '.join(words)}")
    return (layer, kind, mask, values)


def read_lef(path):
    """The one MACRO of a LEF: name, CLASS, FOREIGN, ORIGIN, SIZE and pins; OBS is skipped."""
    macros, macro, name, pin, port, state = [], None, None, None, None, "top"
    for index, line in enumerate(read_lines(path), 1):
        where = f"{path}:{index}"
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if state == "top":
            if key == "MACRO":
                if len(words) != 2:
                    raise InputError(f"{where}: cannot parse: {line.strip()}")
                macro = {"name": words[1], "pins": {}}
                macros.append(macro)
                state = "macro"
        elif state == "obs":
            if words == ["END"]:
                state = "macro"
        elif state == "macro":
            if key == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise InputError(f"{where}: pin {words[1]} given twice")
                name, pin = words[1], {"ports": []}
                macro["pins"][name] = pin
                state = "pin"
            elif words == ["OBS"]:
                state = "obs"
            elif key == "END":
                if words != ["END", macro["name"]]:
                    raise InputError(f"{where}: {line.strip()} does not end MACRO {macro['name']}")
                state = "top"
            elif key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE"):
                if key in macro:
                    raise InputError(f"{where}: {key} given twice")
                args = statement(words, where, {"CLASS": 1, "FOREIGN": 1, "ORIGIN": 2, "SIZE": 3}[key], 4)
                if key in ("ORIGIN", "SIZE"):
                    if key == "SIZE" and (len(args) != 3 or args[1] != "BY"):
                        raise InputError(f"{where}: cannot parse: {line.strip()}")
                    if key == "ORIGIN" and len(args) != 2:
                        raise InputError(f"{where}: cannot parse: {line.strip()}")
                    args = [number(args[0], where), number(args[-1], where)]
                macro[key] = tuple(args)
            elif key == "PIN" or words[-1] != ";":
                raise InputError(f"{where}: cannot parse inside MACRO {macro['name']}: {line.strip()}")
        elif state == "pin":
            if key in ("DIRECTION", "USE", "SHAPE"):
                if key in pin:
                    raise InputError(f"{where}: {key} given twice in pin {name}")
                pin[key] = " ".join(statement(words, where, 1, 2))
            elif words == ["PORT"]:
                port = {"class": None, "shapes": [], "layer": None}
                pin["ports"].append(port)
                state = "port"
            elif words == ["END", name]:
                state = "macro"
            else:
                raise InputError(f"{where}: cannot parse inside PIN {name}: {line.strip()}")
        elif state == "port":
            if key == "LAYER":
                port["layer"] = " ".join(statement(words, where, 1, 4))
            elif key in ("RECT", "POLYGON", "VIA"):
                port["shapes"].append(port_shape(words, port["layer"], where))
            elif key == "CLASS":
                port["class"] = statement(words, where, 1)[0]
            elif words == ["END"]:
                state = "pin"
            else:
                raise InputError(f"{where}: cannot parse inside PORT of PIN {name}: {line.strip()}")
    if state != "top":
        raise InputError(f"{path}: ends inside MACRO {macro['name']} (file cut short?)")
    if len(macros) != 1:
        raise InputError(f"{path}: {len(macros)} MACROs, expected exactly one")
    macro = macros[0]
    if not macro["pins"]:
        raise InputError(f"{path}: MACRO {macro['name']} has no pins")
    for key in ("CLASS", "SIZE"):
        if key not in macro:
            raise InputError(f"{path}: MACRO {macro['name']} has no {key}")
    macro.setdefault("ORIGIN", (Decimal(0), Decimal(0)))  # LEF's default when ORIGIN is not written
    return macro


ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def route_items(tokens, units, layer, where):
    """Routes on one layer of a special net's statement: kind, width, attributes, points and vias, in microns.
    Routes on other layers are walked through (a route going on after a via still fails) but not converted."""
    items, route, index = [], None, 0
    micron = lambda word: number(word, where) / units

    def begin(kind, index, width=True):
        """A new route from its layer (and width) at tokens[index]; returns it and the index after them."""
        if index + width >= len(tokens):
            raise InputError(f"{where}: route cut short")
        item = {"layer": tokens[index], "kind": kind, "width": micron(tokens[index + 1]) if width else None,
                "attributes": (), "points": [], "vias": []}
        if item["layer"] == layer:
            items.append(item)
        return item, index + 1 + width

    def closing(index):
        """Index of the ')' of a routing point ( x y [ext] ) that opens at index."""
        end = next((at for at in range(index + 3, min(index + 5, len(tokens))) if tokens[at] == ")"), None)
        if end is None:
            raise InputError(f"{where}: cannot parse point {' '.join(tokens[index:index + 5])}")
        return end

    def point(index):
        """A routing point ( x y [ext] ), '*' for the previous value: ((x, y, (ext,) or ()), index after it)."""
        end = closing(index)
        words = tokens[index + 1:end]
        values = []
        for axis, word in enumerate(words[:2]):
            if word != "*":
                values.append(micron(word))
            elif route["points"]:
                values.append(route["points"][-1][axis])
            else:
                raise InputError(f"{where}: '*' in the first point of a route")
        return (values[0], values[1], tuple(micron(word) for word in words[2:])), end + 1

    while index < len(tokens):
        word = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if word == "+" and following in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            route, index = begin("wire", index + (3 if following == "SHIELD" else 2))
        elif word == "+" and following in ("SHAPE", "STYLE", "MASK") and route is not None and not route["points"]:
            route["attributes"] += (following, tokens[index + 2] if index + 2 < len(tokens) else "")
            index += 3
        elif word == "+" and following in ("RECT", "POLYGON"):
            route, index = begin(following, index + 2, width=False)
        elif word == "+":
            route, index = None, index + 2
        elif word == "NEW":
            route, index = begin("wire", index + 1)
        elif route is None:
            index += 1
        elif word == "(":
            if route["vias"]:
                raise InputError(f"{where}: a route on {route['layer']} goes on after a via: not supported")
            if route["layer"] == layer:
                value, index = point(index)
                route["points"].append(value)
            else:
                route["points"].append(None)
                index = closing(index) + 1
        elif route["kind"] == "wire" and route["points"] and word not in ("DO", "MASK"):
            orient = following if following in ORIENTS else None
            route["vias"].append((word, orient or "N", route["points"][-1]))
            index += 2 if orient else 1
        else:
            raise InputError(f"{where}: cannot parse route at {' '.join(tokens[index:index + 6])}")
    return items


def read_def(path, layer):
    """DESIGN, DIEAREA and the routed shapes on one layer of each special net, keyed by net."""
    try:
        with open(path, "rb") as handle:
            handle.seek(0, 2)
            handle.seek(max(0, handle.tell() - 256))
            tail = handle.read().decode("utf-8", "replace").split()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if tail[-2:] != ["END", "DESIGN"]:
        raise InputError(f"{path}: does not end with END DESIGN (file cut short?)")
    header, section, start = {}, [], None
    try:
        with open(path, encoding="utf-8") as handle:
            for index, line in enumerate(handle, 1):
                words = line.split()
                if start is None:
                    if words[:1] in (["DESIGN"], ["DIEAREA"]) or words[:2] == ["UNITS", "DISTANCE"]:
                        header[words[0]] = words
                    elif words[:1] == ["SPECIALNETS"]:
                        start, declared = index, words
                elif words == ["END", "SPECIALNETS"]:
                    break
                else:
                    section.append(line)
            else:
                raise InputError(f"{path}: no complete SPECIALNETS section")
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if "UNITS" not in header or "DESIGN" not in header:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS or DESIGN before SPECIALNETS")
    units = number(header["UNITS"][3], f"{path}: UNITS")
    die = tuple(number(word, f"{path}: DIEAREA") / units for word in header.get("DIEAREA", [])
                if word.lstrip("-").isdigit())
    nets = {}
    for text in " ".join(section).split(";"):
        tokens = text.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise InputError(f"{path}: SPECIALNETS from line {start}: cannot parse {' '.join(tokens[:6])}")
        where = f"{path}: SPECIALNETS net {tokens[1]}"
        shapes = collections.Counter()
        for route in route_items(tokens[2:], units, layer, where):
            head = () if route["width"] is None else (f"width {route['width']}",)
            head += route["attributes"]
            points = route["points"]
            if route["kind"] == "wire":
                for first, second in zip(points, points[1:]):
                    shapes[("segment",) + head + tuple(sorted((first, second)))] += 1
                if len(points) == 1 and not route["vias"]:
                    shapes[("point",) + head + tuple(points)] += 1
                for via in route["vias"]:
                    shapes[("via",) + head + via] += 1
            else:
                shapes[(route["kind"],) + head + tuple(sorted(points) if route["kind"] == "RECT" else points)] += 1
        nets[tokens[1]] = shapes
    if declared[1:] != [str(len(nets)), ";"]:
        raise InputError(f"{path}: line {start} declares {' '.join(declared)} but {len(nets)} nets were read")
    return {"design": header["DESIGN"][1], "die": die, "nets": nets}


def show(values):
    """Words or numbers as the LEF writes them, separated by spaces."""
    return " ".join(str(value) for value in values)


def compare_lef(reference, candidate, differences):
    """Append a line to differences for each difference of macro, pin or PORT shape; OBS is not read."""
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE"):
        if reference.get(key) != candidate.get(key):
            differences.append(f"macro {key}: {show(reference.get(key, ['none']))} in the reference, "
                               f"{show(candidate.get(key, ['none']))} in the candidate")
    if reference["name"] != candidate["name"]:
        differences.append(f"macro name: {reference['name']} in the reference, {candidate['name']} in the candidate")
    pins = reference["pins"]
    for name in sorted(set(pins) - set(candidate["pins"])):
        differences.append(f"pin {name}: missing from the candidate")
    for name in sorted(set(candidate["pins"]) - set(pins)):
        differences.append(f"pin {name}: in the candidate only")
    for name in sorted(set(pins) & set(candidate["pins"])):
        old, new = pins[name], candidate["pins"][name]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if old.get(key) != new.get(key):
                differences.append(f"pin {name}: {key} {old.get(key)} in the reference, {new.get(key)} in the candidate")
        old_shapes = collections.Counter(shape for port in old["ports"] for shape in port["shapes"])
        new_shapes = collections.Counter(shape for port in new["ports"] for shape in port["shapes"])
        report(f"pin {name}: ", old_shapes, new_shapes, shape_text, differences)
        if old_shapes == new_shapes and ports(old) != ports(new):
            differences.append(f"pin {name}: same shapes in other PORTs ({len(old['ports'])} PORTs in the reference, "
                               f"{len(new['ports'])} in the candidate)")


def ports(pin):
    """A pin's PORTs, each with its CLASS and shapes, in an order that does not depend on the file's."""
    return sorted(str((port["class"], sorted(port["shapes"], key=str))) for port in pin["ports"])


def shape_text(shape):
    """A LEF PORT shape as its LAYER and RECT (POLYGON, VIA) statements would read."""
    layer, kind, mask, values = shape
    return f"LAYER {layer} {kind}{' MASK ' + mask if mask else ''} {show(values)}"


def shape_count(macro):
    return sum(len(port["shapes"]) for pin in macro["pins"].values() for port in pin["ports"])


def strap_text(shape):
    """A DEF shape in microns: points as ( x y [ext] )."""
    return " ".join(f"( {show(part[:2] + part[2])} )" if isinstance(part, tuple) else str(part) for part in shape)


def report(prefix, old, new, text, differences):
    """One line for each shape of old (a Counter) not in new and each of new not in old; a single shape that
    changed into another is one line."""
    missing = sorted((old - new).elements(), key=str)
    extra = sorted((new - old).elements(), key=str)
    if len(missing) == len(extra) == 1:
        differences.append(f"{prefix}{text(missing[0])} in the reference is {text(extra[0])} in the candidate")
        return
    differences.extend(f"{prefix}{text(shape)} missing from the candidate" for shape in missing)
    differences.extend(f"{prefix}{text(shape)} in the candidate only" for shape in extra)


def compare_def(reference, candidate, layer, differences):
    """Append a line to differences for each special-net shape on layer in one DEF but not the other."""
    for key in ("design", "die"):
        if reference[key] != candidate[key]:
            differences.append(f"DEF {key}: {show(reference[key]) if key == 'die' else reference[key]} in the reference, "
                               f"{show(candidate[key]) if key == 'die' else candidate[key]} in the candidate")
    for net in sorted(set(reference["nets"]) | set(candidate["nets"])):
        old = reference["nets"].get(net, collections.Counter())
        new = candidate["nets"].get(net, collections.Counter())
        report(f"DEF {layer} net {net}: ", old, new, strap_text, differences)


def main():
    parser = argparse.ArgumentParser(description="Compare a candidate abstract with a released one (OBS ignored).")
    parser.add_argument("--reference", required=True, help="LEF of the released abstract")
    parser.add_argument("--candidate", required=True, help="LEF to check against it")
    parser.add_argument("--reference-def", help="routed DEF of the release")
    parser.add_argument("--candidate-def", help="routed DEF of the candidate")
    parser.add_argument("--layer", default="M9", help="layer of the supply straps compared in the DEFs (M9)")
    parser.add_argument("--label", default="release 1.2", help="what the reference is, for the summary line")
    arguments = parser.parse_args()
    if (arguments.reference_def is None) != (arguments.candidate_def is None):
        parser.error("--reference-def and --candidate-def go together")

    start = time.monotonic()
    differences = []
    try:
        lefs = []
        for role, path in (("reference", arguments.reference), ("candidate", arguments.candidate)):
            macro = read_lef(path)
            supply = {name: pin for name, pin in macro["pins"].items() if pin.get("USE") in ("POWER", "GROUND")}
            supply_text = ", ".join(
                f"{name} {sum(len(port['shapes']) for port in pin['ports'])} shapes on "
                f"{'/'.join(sorted({shape[0] for port in pin['ports'] for shape in port['shapes']})) or 'no layer'}"
                for name, pin in sorted(supply.items()))
            print(f"abstract check: {role} LEF {path}: MACRO {macro['name']} CLASS {show(macro['CLASS'])} "
                  f"SIZE {macro['SIZE'][0]} BY {macro['SIZE'][1]}, {len(macro['pins'])} pins ({len(supply)} supply: "
                  f"{supply_text or 'none'}), {shape_count(macro)} PORT shapes")
            lefs.append(macro)
        compare_lef(*lefs, differences)
        straps = None
        if arguments.reference_def:
            defs = []
            for role, path in (("reference", arguments.reference_def), ("candidate", arguments.candidate_def)):
                design = read_def(path, arguments.layer)
                counts = ", ".join(f"{net} {sum(shapes.values())} (" + ", ".join(
                    f"{count} {kind}s" for kind, count in sorted(collections.Counter(
                        shape[0] for shape in shapes.elements()).items())) + ")"
                    for net, shapes in sorted(design["nets"].items()))
                print(f"abstract check: {role} DEF {path}: DESIGN {design['design']}, {arguments.layer} shapes of "
                      f"special nets: {counts or 'none'}")
                if not any(design["nets"].values()):
                    raise InputError(f"{path}: no {arguments.layer} shapes in SPECIALNETS")
                defs.append(design)
            compare_def(*defs, arguments.layer, differences)
            straps = sum(sum(shapes.values()) for shapes in defs[0]["nets"].values())
    except InputError as error:
        print(f"abstract check: FAIL: {error}")
        return 1

    for difference in differences:
        print(f"abstract check: difference: {difference}")
    print(f"abstract check: compared in {time.monotonic() - start:.1f} s")
    if differences:
        print(f"abstract check: FAIL: {len(differences)} difference{'s' if len(differences) != 1 else ''}")
        return 1
    macro = lefs[0]
    width, height = macro["SIZE"]
    tail = f" and {straps:,} {arguments.layer} straps" if straps is not None else ""
    print(f"abstract check: PASS: {macro['name']} outline {width:.3f} x {height:.3f}, {len(macro['pins']):,} pins, "
          f"{shape_count(macro):,} shapes{tail} as in {arguments.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
