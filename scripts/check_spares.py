#!/usr/bin/env python3
# Spare-cell check of a placed or routed block

import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import SETTINGS, VARIANT, CheckError, Checker, overlaps, placed_box, read_settings  # noqa: E402
from scan_balance import read_chains  # noqa: E402

# Cluster mix: role and master of each spare cell
ROLES = {
    "nor4_0": "NOR4xp25", "nor4_1": "NOR4xp25", "nand4": "NAND4xp25", "nand2": "NAND2xp5", "nor2": "NOR2xp67",
    "and2": "AND2x2", "or2": "OR2x2", "aoi22": "AOI22xp5", "oai22": "OAI22xp5", "ao22": "AO22x1",
    "xor2": "XOR2xp5", "xnor2": "XNOR2xp5", "inv_0": "INVx1", "inv_1": "INVx1", "buf_0": "BUFx2", "buf_1": "BUFx2",
    "hold": "HB1xp67", "flop": "SDFHx1", "tielo": "TIELOx1",
}
RVT_SUFFIX = "_ASAP7_75t_R"
REGIONS = {"tile", "channel", "scheduler", "pick", "formatter", "ring"}
LIST_HEADER = ["cluster", "region", "name", "master", "x_um", "y_um"]
SPARE_NAME = re.compile(r"^spare_(c\d{3})_(\w+)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_TREE_CELL = re.compile(r"^(BUF|CKINV|INV)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_GATE_INPUT = "CLK"
CLOCK_SDC = "constraints/func.sdc"
FLOP_CLOCK_PIN = "CLK"
TIE_PIN = "L"
REGISTER_REACH = 25.0
STAGE_MOVE_LIMIT = 2.0


def read_lefs(paths):
    """Size, class, pin directions and the pins with M2 shapes of every LEF macro."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = masters.setdefault(words[1], {"size": None, "class": None, "inputs": [], "outputs": [],
                                                          "m2_pins": set()})
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and macro["class"] is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "LAYER" and pin and words[1] == "M2":
                    macro["m2_pins"].add(pin)
                elif words[0] == "DIRECTION" and pin:
                    if words[1] == "INPUT":
                        macro["inputs"].append(pin)
                    elif words[1] == "OUTPUT":
                        macro["outputs"].append(pin)
    if not masters:
        raise CheckError("no LEF macro could be read")
    return masters


def read_def(path):
    """Die units, components (name to master and placement) and net connections of a DEF."""
    design = {"components": {}, "nets": {}, "routing": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue

            # Keep a net's words only up to its first + item, so that routing is stored only for spares' nets
            if not statement or "+" not in statement:
                statement += words
            elif section == "NETS" and statement[1].startswith("spare_"):
                design["routing"].setdefault(statement[1], []).extend(words)
            if words[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    store_component(design, statement, path)
                else:
                    store_net(design, statement, path)
            statement = []
    if "dbu" not in design or not design["components"] or not design["nets"]:
        raise CheckError(f"{path} has no UNITS, COMPONENTS or NETS")
    return design


def store_component(design, words, path):
    name = words[1].replace("\\", "")
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise CheckError(f"{path}: unparsed placement of {name}")
            scale = design["dbu"]
            place = (float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5])
    design["components"][name] = (words[2], place)


def store_net(design, words, path):
    name = words[1].replace("\\", "")
    if "+" in words and name.startswith("spare_"):
        design["routing"].setdefault(name, [])[:0] = words[words.index("+"):]
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise CheckError(f"{path}: unparsed connection in net {name}")
        pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
        index += 4
    design["nets"][name] = pins


def read_spare_list(path):
    """Rows of the stage's spare list, by instance name."""
    spares = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != LIST_HEADER:
        raise CheckError(f"{path}: the first line is not the header '{' '.join(LIST_HEADER)}'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != len(LIST_HEADER):
            raise CheckError(f"{path}:{number}: expected {len(LIST_HEADER)} fields, found {len(fields)}")
        cluster, region, name, master, x, y = fields
        match = SPARE_NAME.match(name)
        if not match or match.group(1) != cluster or match.group(2) not in ROLES:
            raise CheckError(f"{path}:{number}: {name} is not a spare name of cluster {cluster}")
        if region not in REGIONS:
            raise CheckError(f"{path}:{number}: unknown region {region}")
        if name in spares:
            raise CheckError(f"{path}:{number}: {name} is listed twice")
        try:
            spares[name] = {"cluster": cluster, "role": match.group(2), "region": region, "master": master,
                            "x": float(x), "y": float(y)}
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed position {x} {y}")
    if not spares:
        raise CheckError(f"{path} lists no spare")
    return spares


def read_chain_members(path):
    """Every instance of the chain file, after the balance check's own parse of its format."""
    read_chains(path)
    members = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                members.add(line.rstrip("\n").split("\t")[2])
    if not members:
        raise CheckError(f"{path} holds no chain")
    return members


def read_stub_list(path):
    """The stub list of the routing stage: (net, x, y) of the VIA12 by instance and pin."""
    stubs = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["instance", "pin", "net", "x", "y", "far"]:
        raise CheckError(f"{path}: the first line is not the header 'instance pin net x y far'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or not all(field.lstrip("-").isdigit() for field in fields[3:]):
            raise CheckError(f"{path}: unparsed stub line {number}")
        stubs[fields[0], fields[1]] = (fields[2], fields[3], fields[4])
    if not stubs:
        raise CheckError(f"{path} lists no stub")
    return stubs


def has_via(words, x, y, via):
    """Whether a net's routing words put the via at x y."""
    for index in range(len(words) - 4):
        if words[index:index + 5] == ["(", x, y, ")", via]:
            return True
    return False


def read_used(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip() and not line.startswith("#")}


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def summary(names, limit=3):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def read_clock_ports(path):
    """Ports that the functional constraints define clocks on."""
    with open(path) as handle:
        ports = re.findall(r"create_clock\b.*\[get_ports\s+\{?([\w\[\]]+)\}?\s*\]", handle.read())
    if not ports:
        raise CheckError(f"{path} defines no clock on a port")
    return ports


def clock_network(design, masters, ports):
    """Nets of each clock from its port through clock-tree buffers and clock gates, by driver, port and gating."""
    drivers = {}
    loads = defaultdict(list)
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            component = design["components"].get(instance)
            if instance == "PIN" or component is None:
                continue
            if pin in masters[component[0]]["outputs"]:
                drivers.setdefault(instance, []).append(net)
            else:
                loads[net].append((instance, pin))
    network = {}
    for port in ports:
        roots = [net for net, pins in design["nets"].items() if ("PIN", port) in pins]
        if len(roots) != 1:
            raise CheckError(f"the clock port {port} is on {len(roots)} nets")
        network[roots[0]] = ("PIN", port, False)
        pending = [roots[0]]
        while pending:
            net = pending.pop()
            gated = network[net][2]
            for instance, pin in loads[net]:
                master = design["components"][instance][0]
                if CLOCK_GATE.match(master) and pin == CLOCK_GATE_INPUT:
                    through = True
                elif CLOCK_TREE_CELL.match(master):
                    through = gated
                else:
                    continue
                for output in drivers.get(instance, []):
                    if output not in network:
                        network[output] = (instance, port, through)
                        pending.append(output)
    return network


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell clusters of a placed or routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--list", required=True, help="spare list of the layout stage")
    parser.add_argument("--chains", required=True, help="scan chain file of the build")
    parser.add_argument("--used", help="spares that an ECO has rewired, one instance a line")
    parser.add_argument("--stubs", help="routed DEF: the stage's stub list; every M1 pin of an unused spare has its "
                        "stub in its net's wiring, an output on a net of its own")
    arguments = parser.parse_args()

    print(f"Reading {SETTINGS}" + (f" and {VARIANT}" if VARIANT else ""), flush=True)
    settings = read_settings(SETTINGS, VARIANT)
    if "row_halo" not in settings:
        raise CheckError(f"{SETTINGS} sets no row_halo")
    keepout = float(settings["sensor_keepout"])
    halo = float(settings["row_halo"])
    print("Reading LEF views", flush=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    masters = read_lefs(glob.glob(f"{flow_home}/platforms/asap7/lef/*.lef") + glob.glob("views/*.lef"))
    print(f"Reading {arguments.list}", flush=True)
    listed = read_spare_list(arguments.list)
    print(f"Reading {arguments.chains}", flush=True)
    chained = read_chain_members(arguments.chains)
    used = set()
    if arguments.used:
        print(f"Reading {arguments.used}", flush=True)
        used = read_used(arguments.used)
        unknown = used - set(listed)
        if unknown:
            raise CheckError(f"{arguments.used} names cells that are not listed spares: {summary(unknown)}")
    print(f"Reading {arguments.def_file}", flush=True)
    design = read_def(arguments.def_file)
    components = design["components"]
    missing_views = sorted({master for master, _ in components.values() if master not in masters})
    if missing_views:
        raise CheckError(f"no LEF view of {summary(missing_views)}")

    checker = Checker()
    spares = {name: component for name, component in components.items() if name.startswith("spare_")}
    roles = {}
    for name in spares:
        match = SPARE_NAME.match(name)
        if match and match.group(2) in ROLES:
            roles[name] = (match.group(1), match.group(2))
    sizes = {master: view["size"] for master, view in masters.items()}
    placed = {name: placed_box(component, sizes) for name, component in spares.items() if component[1] is not None}

    # Count the spares by type and cluster
    print("Cluster mix", flush=True)
    by_role = Counter(role for _, role in roles.values())
    by_master = Counter(spares[name][0] for name in roles)
    by_type = Counter((role, spares[name][0]) for name, (_, role) in roles.items())
    print(f"    {'role':<8} {'master':<22} {'cells':>6}")
    for role, master in sorted(by_type, key=lambda pair: (list(ROLES).index(pair[0]), pair[1])):
        print(f"    {role:<8} {master:<22} {by_type[role, master]:>6}")
    for role in ROLES:
        if not by_role[role]:
            print(f"    {role:<8} {'none':<22} {0:>6}")
    print(f"    {'unnamed':<8} {'':<22} {len(spares) - len(roles):>6}")
    members = defaultdict(list)
    for name, (cluster, role) in roles.items():
        members[cluster].append(role)
    incomplete = [cluster for cluster, found in members.items() if sorted(found) != sorted(ROLES)]
    checker.report("clusters", bool(members) and not incomplete,
                   f"{len(members)} clusters of {len(spares)} spares, each with the {len(ROLES)} cells"
                   if not incomplete else f"{len(incomplete)} of {len(members)} clusters lack or repeat a cell, "
                   f"such as {summary(incomplete)}")
    strange = [name for name in spares if name not in roles]
    checker.report("spare names", not strange,
                   "every spare_* cell is named by cluster and role" if not strange else summary(strange))
    wrong_master = [f"{name} {spares[name][0]}" for name, (_, role) in roles.items()
                    if spares[name][0] != ROLES[role] + RVT_SUFFIX]
    wrong_master += [f"{name} {row['master']} in the list" for name, row in listed.items()
                     if row["master"] != ROLES[row["role"]] + RVT_SUFFIX]
    checker.report("spare masters", not wrong_master,
                   f"{len(by_master)} masters as the mix gives them" if not wrong_master else summary(wrong_master))
    not_rvt = [name for name, (master, _) in spares.items() if not master.endswith(RVT_SUFFIX)]
    checker.report("RVT only", not not_rvt, f"{len(not_rvt)} spares of another flavour"
                   + (f", such as {summary(not_rvt)}" if not_rvt else ""))
    weakest = [name for name, (master, _) in spares.items() if "xp33" in master]
    checker.report("no xp33", not weakest, f"{len(weakest)} xp33 spares" + (f", such as {summary(weakest)}" if weakest else ""))

    # Compare with the stage's list
    print("Stage list", flush=True)
    removed = [name for name in listed if name not in spares]
    checker.report("none removed", not removed, f"{len(listed) - len(removed)} of {len(listed)} listed spares in the DEF"
                   + (f", missing {summary(removed)}" if removed else ""))
    extra = [name for name in spares if name not in listed]
    checker.report("none added", not extra, f"{len(extra)} spare_* cells that the list lacks"
                   + (f", such as {summary(extra)}" if extra else ""))
    resized = [f"{name} {spares[name][0]}" for name, row in listed.items()
               if name in spares and spares[name][0] != row["master"]]
    checker.report("none resized", not resized, f"{len(resized)} spares on another master than listed"
                   + (f": {summary(resized)}" if resized else ""))
    moves = {}
    for name, row in listed.items():
        if name in spares:
            place = spares[name][1]
            moves[name] = math.inf if place is None else abs(place[0] - row["x"]) + abs(place[1] - row["y"])
    far = [name for name, move in moves.items() if move > STAGE_MOVE_LIMIT]
    worst = max(moves, key=moves.get) if moves else None
    checker.report("none moved far", bool(moves) and not far,
                   f"worst {moves[worst]:.3f} um ({worst}), limit {STAGE_MOVE_LIMIT} um" if not far
                   else f"{len(far)} moved over {STAGE_MOVE_LIMIT} um, such as {summary(far)}")

    # Keep the spares out of the sensor keep-out and the macro halos
    print("Keep-outs", flush=True)
    macros = {name: placed_box(component, sizes) for name, component in components.items()
              if masters[component[0]]["class"] == "BLOCK" and component[1] is not None}
    sensors = [name for name, (master, _) in components.items() if master == "droop_sensor"]
    if len(sensors) != 1:
        raise CheckError(f"expected one droop_sensor, found {len(sensors)}")
    sensor = macros[sensors[0]]
    zone = (sensor[0] - keepout, sensor[1] - keepout, sensor[2] + keepout, sensor[3] + keepout)
    intruders = [name for name, box in placed.items() if overlaps(box, zone)]
    checker.report("sensor keep-out", not intruders, f"{len(intruders)} spares within {keepout} um of {sensors[0]}"
                   + (f": {summary(intruders)}" if intruders else ""))
    in_halo = []
    for macro, macro_box in macros.items():
        ring = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
        in_halo += [f"{name} at {macro}" for name, box in placed.items() if overlaps(box, ring)]
    checker.report("macro halos", not in_halo, f"{len(in_halo)} spares within {halo} um of {len(macros)} macros"
                   + (f": {summary(in_halo)}" if in_halo else ""))
    unplaced = [name for name in spares if name not in placed]
    checker.report("placed", not unplaced, f"{len(unplaced)} spares unplaced" + (f": {summary(unplaced)}" if unplaced else ""))

    # Check the tie nets, the open outputs and the flop clocks
    print("Connections" + (f", {len(used)} used spares exempt" if used else ""), flush=True)
    pin_net = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            pin_net[pin] = net
    connected = []
    off_tie = []
    for name, (cluster, role) in sorted(roles.items()):
        if name in used or role == "tielo":
            continue
        view = masters[spares[name][0]]
        for pin in view["outputs"]:
            net = pin_net.get((name, pin))
            if net is not None and len(design["nets"][net]) > 1:
                connected.append(f"{name}/{pin} on {net}")
        for pin in view["inputs"]:
            if role == "flop" and pin == FLOP_CLOCK_PIN:
                continue
            net = pin_net.get((name, pin))
            if net != f"spare_{cluster}_tie":
                off_tie.append(f"{name}/{pin} on {net or 'no net'}")
    checker.report("outputs open", not connected, f"{len(connected)} spare outputs connected"
                   + (f": {summary(connected)}" if connected else ""))
    if arguments.stubs:
        print(f"Stubs from {arguments.stubs}", flush=True)
        listed_stubs = read_stub_list(arguments.stubs)
        stubs = 0
        bad_stubs = []
        for name, (cluster, role) in sorted(roles.items()):
            if name in used:
                continue
            view = masters[spares[name][0]]
            for pin in view["outputs"] + view["inputs"]:
                if (role == "flop" and pin == FLOP_CLOCK_PIN) or pin in view["m2_pins"]:
                    continue
                net = pin_net.get((name, pin))
                stub = listed_stubs.get((name, pin))
                own = f"{name}_{pin.lower()}"
                if pin in view["outputs"] and role != "tielo" and net != own:
                    bad_stubs.append(f"{name}/{pin} on {net or 'no net'}, not {own}")
                elif pin in view["outputs"] and role != "tielo" and design["nets"][net] != [(name, pin)]:
                    bad_stubs.append(f"{net} joins other pins")
                elif stub is None:
                    bad_stubs.append(f"{name}/{pin} has no stub in the list")
                elif stub[0] != net:
                    bad_stubs.append(f"{name}/{pin}'s stub is listed on {stub[0]}, the pin is on {net}")
                elif not has_via(design["routing"].get(net, []), stub[1], stub[2], "VIA12"):
                    bad_stubs.append(f"{net} has no VIA12 at {stub[1]} {stub[2]} for {name}/{pin}")
                else:
                    stubs += 1
        checker.report("pin stubs", stubs > 0 and not bad_stubs,
                       f"{stubs} M1 pins of unused spares, each with its listed VIA12 and M2 stub, outputs on nets of "
                       f"their own" if not bad_stubs else f"{len(bad_stubs)} without their stub: {summary(bad_stubs)}")
    checker.report("inputs tied", not off_tie, f"{len(off_tie)} spare inputs off their cluster's tie net"
                   + (f": {summary(off_tie)}" if off_tie else ""))
    bad_ties = []
    for cluster in sorted(members):
        tielo = f"spare_{cluster}_tielo"
        if tielo in used:
            continue
        net = f"spare_{cluster}_tie"
        pins = design["nets"].get(net)
        if pins is None:
            bad_ties.append(f"{net} missing")
            continue
        if pin_net.get((tielo, TIE_PIN)) != net:
            bad_ties.append(f"{net} not driven by {tielo}")
        foreign = []
        for instance, pin in pins:
            own_input = roles.get(instance, ("",))[0] == cluster and pin in masters[spares[instance][0]]["inputs"]
            if (instance, pin) != (tielo, TIE_PIN) and not own_input:
                foreign.append(f"{instance}/{pin}")
        if foreign:
            bad_ties.append(f"{net} also joins {summary(foreign, 2)}")
    checker.report("tie nets", bool(members) and not bad_ties,
                   f"{len(members) - len(bad_ties)} tie nets, each on its own tie cell alone" if not bad_ties
                   else f"{len(bad_ties)} bad: {summary(bad_ties)}")
    network = clock_network(design, masters, read_clock_ports(CLOCK_SDC))
    tree_built = any(driver != "PIN" and not CLOCK_GATE.match(components[driver][0])
                     for driver, _, _ in network.values())
    unclocked = []
    reach = {}
    clocks = Counter()
    for name, (_, role) in roles.items():
        if role != "flop":
            continue
        net = pin_net.get((name, FLOP_CLOCK_PIN))
        driver, port, gated = network.get(net, (None, None, False))
        if driver is None or (tree_built and driver == "PIN"):
            unclocked.append(f"{name} on {net or 'no net'}")
            continue
        clocks[port + (" gated" if gated else "")] += 1
        if driver != "PIN" and name in placed:
            spot = centre(placed[name])
            source = centre(placed_box(components[driver], sizes))
            reach[name] = abs(spot[0] - source[0]) + abs(spot[1] - source[1])
    source = "clock-tree cells" if tree_built else "clock ports, before the tree"
    split = ", ".join(f"{count} on {port}" for port, count in sorted(clocks.items()))
    farthest = max(reach, key=reach.get) if reach else None
    detail = f"spare flops clocked by {source} ({split})" + (
        f", farthest {reach[farthest]:.1f} um from its driver ({farthest})" if farthest else "")
    checker.report("flop clocks", by_role["flop"] > 0 and not unclocked,
                   detail if not unclocked else f"{len(unclocked)} spare flops off a clock tree: {summary(unclocked)}")

    # Keep the spare flops out of the chains
    print("Scan", flush=True)
    flops = [name for name, (_, role) in roles.items() if role == "flop"]
    in_chain = [name for name in flops if name in chained]
    checker.report("no spare in a chain", not in_chain, f"{len(in_chain)} of {len(flops)} spare flops in the "
                   f"{len(chained)} chain cells" + (f": {summary(in_chain)}" if in_chain else ""))

    # Measure every register's distance to the nearest cluster
    print("Register reach", flush=True)
    centres = {}
    for cluster in members:
        boxes = [box for name, box in placed.items() if roles.get(name, ("",))[0] == cluster]
        if boxes:
            centres[cluster] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    registers = {name: component for name, component in components.items()
                 if REGISTER.match(component[0]) and not name.startswith("spare_")}
    if not registers or not centres:
        raise CheckError(f"{len(registers)} registers and {len(centres)} placed clusters to measure")
    points = list(centres.items())
    distances = {}
    nearest = {}
    for name, component in registers.items():
        if component[1] is None:
            raise CheckError(f"register {name} is not placed")
        x, y = centre(placed_box(component, sizes))
        best = min(points, key=lambda point: abs(point[1][0] - x) + abs(point[1][1] - y))
        distances[name] = abs(best[1][0] - x) + abs(best[1][1] - y)
        nearest[name] = best[0]
    worst = max(distances, key=distances.get)
    beyond = sum(1 for value in distances.values() if value > REGISTER_REACH)
    print(f"    {len(registers)} registers, 95th percentile {percentile(distances.values(), 0.95):.1f} um, "
          f"worst {distances[worst]:.1f} um ({worst} to {nearest[worst]})")
    checker.report("register reach", beyond == 0,
                   f"worst {distances[worst]:.1f} um, limit {REGISTER_REACH} um" if not beyond
                   else f"{beyond} registers over {REGISTER_REACH} um, worst {distances[worst]:.1f} um ({worst})")

    print(f"check_spares: {checker.count - checker.failures} passed, {checker.failures} failed")
    print("check_spares: " + ("PASS" if not checker.failures else "FAIL"))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_spares: cannot check: {error}")
        print("check_spares: FAIL")
        sys.exit(1)
