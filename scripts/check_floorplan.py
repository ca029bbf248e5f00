#!/usr/bin/env python3
# Floorplan check of the placed block

import glob
import os
import re
import sys

SETTINGS = "flow/settings.tcl"
# A derivative names its own settings, read after the block's, as the flow reads them
VARIANT = os.environ.get("FLOW_VARIANT", "")
ASPECT_TOLERANCE = 0.01
UTILIZATION_TOLERANCE = 4.0
SLVT_LIMIT_PCT = 28.0
FILLER_PREFIX = "FILLER"
M4_PITCH = 0.048
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Pin sides: interface, port pattern, edge, and span along the edge as shares of its length
PIN_SIDES = [
    ("core clock", r"^clk$", "north", 0.49, 0.51),
    ("core reset", r"^rst_n$", "north", 0.44, 0.50),
    ("descriptors, timer", r"^(desc_|slot_)", "north", 0.0, 0.5),
    ("report stream", r"^rpt_", "north", 0.5, 1.0),
    ("channel estimator", r"^ce_", "west", 0.3, 0.7),
    ("ring", r"^(ring_|clk_ring$|rst_ring_n$)", "south", 0.0, 1.0),
    ("scan", r"^scan_", "east", 0.0, 1.0),
]


class CheckError(Exception):
    pass


def read_settings(path, variant=""):
    """Plain 'set name value' lines of the flow settings, then of a derivative's files in their order."""
    values = {}
    for name in [path] + variant.split():
        with open(name) as handle:
            for line in handle:
                match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
                if match:
                    values[match.group(1)] = match.group(2).strip("{}")
    for name in ("signal_layers", "clock_layers", "target_utilization", "aspect_ratio",
                 "sensor_centre", "sensor_keepout", "hold_buffers_per_pin"):
        if name not in values:
            raise CheckError(f"{path} sets no {name}")
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise CheckError("no LEF macro sizes could be read")
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": []}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section:
                statement += words
                if words[-1] == ";":
                    store_statement(design, section, statement)
                    statement = []
    if "die" not in design or "dbu" not in design:
        raise CheckError(f"{path} has no DIEAREA or UNITS")
    if not design["components"] or not design["pins"] or not design["rows"]:
        raise CheckError(f"{path} lacks components, pins or rows")
    return design


def store_statement(design, section, words):
    scale = design["dbu"]
    if section == "COMPONENTS" and words[0] == "-":
        name = words[1].replace("\\", "")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5])
        design["components"][name] = (words[2], place)
    elif section == "PINS" and words[0] == "-":
        name = words[1].replace("\\", "")
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                place = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
        design["pins"][name] = (layer, place)
    elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
        numbers = [float(word) / scale for word in words if re.match(r"^-?\d+$", word)]
        design["blockages"].append(numbers[:4])


def placed_box(component, sizes):
    master, place = component
    width, height = sizes[master]
    x, y, orientation = place
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def report(self, name, passed, detail):
        self.count += 1
        if not passed:
            self.failures += 1
        print(f"  {'PASS' if passed else 'FAIL'}  {name:<22} {detail}", flush=True)


def main():
    if len(sys.argv) != 2:
        print("usage: check_floorplan.py PLACED.def", file=sys.stderr)
        return 2
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = glob.glob(f"{flow_home}/platforms/asap7/lef/*.lef") + glob.glob("views/*.lef")

    print(f"Reading {SETTINGS}" + (f" and {VARIANT}" if VARIANT else ""), flush=True)
    settings = read_settings(SETTINGS, VARIANT)
    print("Reading LEF sizes", flush=True)
    sizes = read_lef_sizes(lefs)
    print(f"Reading {sys.argv[1]}", flush=True)
    design = read_def(sys.argv[1])
    components = design["components"]
    missing = sorted({master for master, _ in components.values() if master not in sizes})
    if missing:
        raise CheckError(f"no LEF size for {', '.join(missing[:5])}")
    unplaced = [name for name, (_, place) in components.items() if place is None]
    if unplaced:
        raise CheckError(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")

    checker = Checker()
    scale = design["dbu"]
    die = [value / scale for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    macros = {name: comp for name, comp in components.items() if comp[0].startswith(("fakeram", "droop_sensor"))}

    print("Outline", flush=True)
    aspect = width / height
    target = float(settings["aspect_ratio"])
    checker.report("aspect ratio", abs(aspect / target - 1) <= ASPECT_TOLERANCE,
                   f"{width:.3f} x {height:.3f} um, {aspect:.3f} against {target}")

    rows = design["rows"]
    row_boxes = []
    for words in rows:
        x, y = float(words[3]) / scale, float(words[4]) / scale
        count, step = int(words[7]), float(words[11]) / scale
        row_boxes.append((x, y, x + count * step, y + 0.27))
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    # Count every instance but the filler cells that the final stage adds
    used = sum(sizes[master][0] * sizes[master][1] for master, _ in components.values()
               if not master.startswith(FILLER_PREFIX))
    utilization = 100.0 * used / core_area
    target = 100.0 * float(settings["target_utilization"])
    checker.report("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                   f"{utilization:.1f}% of {core_area:.0f} um2, target {target:.0f}% within {UTILIZATION_TOLERANCE:.0f} points")

    print("Droop sensor", flush=True)
    sensors = [name for name, comp in macros.items() if comp[0] == "droop_sensor"]
    if len(sensors) != 1:
        raise CheckError(f"expected one droop_sensor, found {len(sensors)}")
    sensor = placed_box(components[sensors[0]], sizes)
    centre_x = (sensor[0] + sensor[2]) / 2 / width
    centre_y = (sensor[1] + sensor[3]) / 2 / height
    want_x, want_y = (float(value) for value in settings["sensor_centre"].split())
    checker.report("sensor centre", abs(centre_x - want_x) < 0.001 and abs(centre_y - want_y) < 0.001,
                   f"at {100 * centre_x:.2f}% x {100 * centre_y:.2f}% of the die")
    keepout = float(settings["sensor_keepout"])
    zone = (sensor[0] - keepout, sensor[1] - keepout, sensor[2] + keepout, sensor[3] + keepout)
    intruders = [name for name, comp in components.items()
                 if name != sensors[0] and overlaps(placed_box(comp, sizes), zone)]
    checker.report("sensor keep-out", not intruders,
                   f"{len(intruders)} cells within {keepout} um" + (f", such as {intruders[0]}" if intruders else ""))
    covered = any(b[0] <= zone[0] + 0.001 and b[1] <= zone[1] + 0.001 and b[2] >= zone[2] - 0.001
                  and b[3] >= zone[3] - 0.001 for b in design["blockages"])
    checker.report("sensor blockage", covered, "hard placement blockage over the keep-out" if covered else "no blockage covers the keep-out")

    print("Macros", flush=True)
    bad_orientation = []
    off_track = []
    facing_edge = []
    for name, comp in sorted(macros.items()):
        master, (x, y, orientation) = comp
        if orientation not in ("N", "FN"):
            bad_orientation.append(f"{name} {orientation}")
            continue
        if master == "droop_sensor":
            continue
        box = placed_box(comp, sizes)
        if abs(y / M4_PITCH - round(y / M4_PITCH)) > 1e-6:
            off_track.append(name)
        pins_west = orientation == "N"
        room = (box[0] - core[0]) if pins_west else (core[2] - box[2])
        for other, other_comp in macros.items():
            if other == name:
                continue
            other_box = placed_box(other_comp, sizes)
            if other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            if pins_west and other_box[2] <= box[0]:
                room = min(room, box[0] - other_box[2])
            elif not pins_west and other_box[0] >= box[2]:
                room = min(room, other_box[0] - box[2])
        if room < 2.0:
            facing_edge.append(f"{name} ({room:.2f} um)")
    checker.report("macro orientation", not bad_orientation,
                   "every macro is N or FN" if not bad_orientation else ", ".join(bad_orientation[:3]))
    checker.report("macro tracks", not off_track,
                   "SRAM pins on M4 tracks" if not off_track else ", ".join(off_track[:3]))
    checker.report("pins face logic", not facing_edge,
                   "every SRAM pin edge faces free rows" if not facing_edge else ", ".join(facing_edge[:3]))

    print("Pins", flush=True)
    for label, pattern, edge, low, high in PIN_SIDES:
        names = [name for name in design["pins"] if re.search(pattern, name)]
        wrong = []
        for name in names:
            layer, place = design["pins"][name]
            if place is None:
                wrong.append(name)
                continue
            x, y = place
            sides = {"south": y < 1.0, "north": y > height - 1.0, "west": x < 1.0, "east": x > width - 1.0}
            along = x / width if edge in ("north", "south") else y / height
            if not sides[edge] or not low <= along <= high:
                wrong.append(name)
        checker.report(label, bool(names) and not wrong,
                       f"{len(names)} on the {edge} edge between {low:.0%} and {high:.0%}" if not wrong
                       else f"{len(wrong)} of {len(names)} off the {edge} edge span, such as {wrong[0] if wrong else ''}")

    print("Routing layers", flush=True)
    for name in ("signal_layers", "clock_layers"):
        match = re.match(r"^M(\d)-M(\d)$", settings[name])
        good = bool(match) and 1 <= int(match.group(1)) <= int(match.group(2)) == 7
        checker.report(name, good, f"{settings[name]} in the flow settings, top layer M7")

    print("Cells", flush=True)
    cells = [master for master, _ in components.values()
             if master in sizes and not master.startswith(("fakeram", "droop_sensor")) and not PHYSICAL_ONLY.match(master)]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / max(1, len(cells))
    checker.report("SLVT share", share <= SLVT_LIMIT_PCT, f"{share:.1f}% of {len(cells)} cells, limit {SLVT_LIMIT_PCT:.0f}%")
    plain = [master for master in cells if master.startswith("DFFHQN")]
    checker.report("scan flops", not plain, f"{len(plain)} plain flops left that have a scan twin")

    print(f"check_floorplan: {checker.count - checker.failures} passed, {checker.failures} failed")
    print("check_floorplan: " + ("PASS" if not checker.failures else "FAIL"))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_floorplan: cannot check: {error}")
        print("check_floorplan: FAIL")
        sys.exit(2)
