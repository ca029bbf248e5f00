#!/usr/bin/env python3
"""Map an ECO's changed register cones onto spare cells of a routed base."""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path


SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
WIDTH = 4096
MASK = (1 << WIDTH) - 1
# Spare roles that one counter's saturation takes. Beside the counter, two NOR4 over its QN bits and an AND2 give
# full. Where the counter reads its enable low, an OR2 of full and that enable, or a register output of the same
# value, takes the enable's place beside its sinks. Where it reads the enable high, a NOR2 of full and the enable's complement, or
# else an AND2 of the enable and not-full from a NAND2, does.
FULL_ROLES = {"or": ["nor4_0", "nor4_1", "and2"], "nor": ["nor4_0", "nor4_1", "and2"],
              "and": ["nor4_0", "nor4_1", "nand2"]}
ENABLE_ROLES = {"or": ["or2"], "nor": ["nor2"], "and": ["and2"]}
# An inverter on the cut whose output also leaves the bus's cone keeps the cut, and its output's sinks in the cone
# take the enable's complement instead: a NOR2 of the low enable and full, an OR2 of the high enable's complement
# and full, or a NAND2 of the high enable and not-full. It sits in the enable gate's cluster.
COMPLEMENT_ROLES = {"or": ["nor2"], "nor": ["or2"], "and": ["nand2"]}


def read_functions(libraries):
    """Each cell's pins: output functions and input names, from Liberty."""
    cells = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as file:
            cell = pin = direction = None
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {"inputs": set(), "outputs": {}})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    direction = match.group(1)
                    if direction == "input":
                        cells[cell]["inputs"].add(pin)
                    elif direction == "output":
                        cells[cell]["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and pin in cells[cell]["outputs"]:
                    cells[cell]["outputs"][pin] = match.group(1)
    return cells


def read_netlist(path):
    """Top ports and each cell's master and pin connections, from a flat Verilog netlist of any line layout."""
    text = Path(path).read_text()
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in statement.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\").strip()
        cells[name.lstrip("\\")] = {"master": master, "pins": pins}
    return ports, cells


def compile_function(text):
    """A Liberty function as a Python function of a pin-value dict, on words of WIDTH lanes."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"v['{match.group(1)}']", expression)
    expression = expression.replace("v['1']", "MASK").replace("v['0']", "0")
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


class Netlist:
    """A flat gate-level netlist that can be simulated on random words."""

    def __init__(self, path, library):
        self.ports, self.cells = read_netlist(path)
        text = Path(path).read_text()
        self.assigns = {}
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            self.assigns[left.lstrip("\\")] = right.lstrip("\\")
        self.library = library
        self.cells = {name: cell for name, cell in self.cells.items()
                      if cell["master"] in library or not cell["master"].startswith(("TAPCELL", "FILLER", "DECAP"))}
        for name, cell in self.cells.items():
            if cell["master"] not in library:
                sys.exit(f"eco map: no Liberty view of {cell['master']} ({name})")
        self.functions = {}
        for master in {cell["master"] for cell in self.cells.values()}:
            outputs = library[master]["outputs"]
            if self.is_gate(master):
                self.functions[master] = {pin: compile_function(text) for pin, text in outputs.items() if text}
        self.index()

    def index(self):
        """Drivers and sinks of each net, and the gates in evaluation order."""
        self.drivers = {}
        self.sinks = {}
        for name, cell in self.cells.items():
            outputs = self.library[cell["master"]]["outputs"]
            for pin, net in cell["pins"].items():
                if not net:
                    continue
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        self.order = self.topological_order()

    def is_gate(self, master):
        return "_ASAP7_75t_" in master and not SEQUENTIAL.match(master) and not master.startswith(("TAPCELL", "FILLER", "DECAP"))

    def registers(self):
        return {name for name, cell in self.cells.items() if re.match(r"^(DFF|SDF)", cell["master"])}

    def topological_order(self):
        """Gates in an order where each follows the drivers of its inputs."""
        order = []
        state = {}
        for start in self.cells:
            if start in state or not self.is_gate(self.cells[start]["master"]):
                continue
            stack = [(start, iter(self.input_nets(start)))]
            state[start] = 1
            while stack:
                name, nets = stack[-1]
                advanced = False
                for net in nets:
                    driver = self.driver_cell(net)
                    if driver is None or driver in state or not self.is_gate(self.cells[driver]["master"]):
                        continue
                    state[driver] = 1
                    stack.append((driver, iter(self.input_nets(driver))))
                    advanced = True
                    break
                if not advanced:
                    stack.pop()
                    state[name] = 2
                    order.append(name)
        return order

    def input_nets(self, name):
        cell = self.cells[name]
        outputs = self.library[cell["master"]]["outputs"]
        return [net for pin, net in cell["pins"].items() if pin not in outputs and net]

    def resolve(self, net):
        seen = 0
        while net in self.assigns and seen < 100:
            net = self.assigns[net]
            seen += 1
        return net

    def driver_cell(self, net):
        driver = self.drivers.get(self.resolve(net))
        return driver[0] if driver else None

    def leaf_key(self, net):
        """Name of a cone leaf that both netlists share: an input port, or a register or macro output pin."""
        net = self.resolve(net)
        if re.fullmatch(r"1'b[01]|1'h[01]", net):
            return ("constant", net[-1])
        driver = self.drivers.get(net)
        if driver is None:
            if self.ports.get(net) == "input":
                return ("port", net)
            return ("undriven", net)
        return ("pin",) + driver

    def simulate(self, leaves, overrides=None):
        """Net values for leaf values keyed by leaf_key; overrides maps (cell, pin) to a function of the values."""
        values = {}

        def value(net):
            net = self.resolve(net)
            if net in values:
                return values[net]
            key = self.leaf_key(net)
            if key[0] == "constant":
                return MASK if key[1] == "1" else 0
            if key[0] == "undriven":
                return 0
            return leaves(key)

        for name in self.order:
            cell = self.cells[name]
            functions = self.functions.get(cell["master"], {})
            inputs = {}
            for pin, net in cell["pins"].items():
                if pin in functions or not net:
                    continue
                if overrides and (name, pin) in overrides:
                    inputs[pin] = overrides[(name, pin)](value)
                else:
                    inputs[pin] = value(net)
            for pin, function in functions.items():
                net = cell["pins"].get(pin)
                if net:
                    values[self.resolve(net)] = function(inputs)
        return value

    def cone(self, nets):
        """Nets and gates in the fan-in of some nets, up to registers, macros and ports."""
        cone_nets, cone_cells = set(), set()
        pending = list(nets)
        while pending:
            net = self.resolve(pending.pop())
            if net in cone_nets:
                continue
            cone_nets.add(net)
            driver = self.driver_cell(net)
            if driver is None or not self.is_gate(self.cells[driver]["master"]):
                continue
            cone_cells.add(driver)
            pending.extend(self.input_nets(driver))
        return cone_nets, cone_cells


def random_leaves(seed, full_groups):
    """Random leaf words, with each listed register group all ones in about a quarter of the lanes."""
    generator = random.Random(seed)
    words = {}
    group_masks = {}
    for group, members in full_groups.items():
        full = 0
        for lane in range(WIDTH):
            if generator.random() < 0.25:
                full |= 1 << lane
        group_masks[group] = full
        for member in members:
            words[("pin", member, "QN")] = ~(generator.getrandbits(WIDTH) | full) & MASK

    def leaves(key):
        if key not in words:
            words[key] = generator.getrandbits(WIDTH)
        return words[key]
    return leaves


def bus(name):
    """Register bus of a flop instance name, such as u_sched.count for u_sched.count[3]$_DFF_P_."""
    match = re.match(r"^(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def read_spares(path):
    spares = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["cluster", "region", "name", "master", "x_um", "y_um"]:
        sys.exit(f"eco map: {path} has no spare list header")
    for line in lines[1:]:
        cluster, region, name, master, x, y = line.split()
        role = name.split("_", 2)[2]
        spares.setdefault(cluster, {"region": region, "cells": {}})["cells"][role] = {
            "name": name, "master": master, "x": float(x), "y": float(y)}
    return spares


def read_placement(path):
    """Component origins in um from a DEF."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--base-def", required=True, help="routed DEF of the base, for places")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--spares", required=True, help="spare list of the base")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco2", help="prefix of new net names")
    parser.add_argument("--out", required=True, help="Tcl edit list for the ECO stage")
    parser.add_argument("--report", required=True, help="text report of the mapping")
    arguments = parser.parse_args()
    report = []

    def say(line):
        print(f"eco map: {line}")
        report.append(line)

    library = read_functions(arguments.libs)
    base = Netlist(arguments.base, library)
    new = Netlist(arguments.new, library)
    say(f"{len(base.cells)} cells in the base, {len(new.cells)} in the patched synthesis")

    # Find the registers whose next state differs, by name
    shared = sorted(base.registers() & new.registers())
    missing = sorted(new.registers() - base.registers())
    if missing:
        sys.exit(f"eco map: the patch adds registers, which needs spare flops: {missing[:5]}")
    leaves = random_leaves(1, {})
    base_value = base.simulate(leaves)
    new_value = new.simulate(leaves)
    changed = [name for name in shared if base_value(base.cells[name]["pins"]["D"]) != new_value(new.cells[name]["pins"]["D"])]
    groups = {}
    for name in changed:
        groups.setdefault(bus(name)[0], []).append(name)
    say(f"{len(shared)} registers compared, {len(changed)} changed in {len(groups)} buses: "
        + ", ".join(f"{group} ({len(members)})" for group, members in sorted(groups.items())))
    if not changed:
        sys.exit("eco map: no register changed")

    full_groups = {group: members for group, members in groups.items()}
    leaves = random_leaves(2, full_groups)
    base_value = base.simulate(leaves)
    new_value = new.simulate(leaves)
    reference = {name: new_value(new.cells[name]["pins"]["D"]) for name in shared}

    def mismatches(value, names):
        return [name for name in names if value(base.cells[name]["pins"]["D"]) != reference[name]]

    # For each bus, find the net whose sinks in the bus's cone, fed with net AND not-full, give the new next state
    places = read_placement(arguments.base_def)
    spares = read_spares(arguments.spares)
    used_spares = set()
    plans = []
    aliases = {}
    for alias in base.assigns:
        aliases.setdefault(base.resolve(alias), []).append(alias)
    for group, members in sorted(groups.items()):
        members = sorted(members, key=lambda name: bus(name)[1])
        if len(members) != 8:
            sys.exit(f"eco map: {group} has {len(members)} changed bits; only 8-bit saturation is mapped")
        qn_nets = [base.resolve(base.cells[name]["pins"]["QN"]) for name in members]
        cone_nets, cone_cells = base.cone([base.cells[name]["pins"]["D"] for name in members])

        def full(value):
            result = MASK
            for net in qn_nets:
                result &= ~value(net)
            return result & MASK

        def net_sinks(net):
            return base.sinks.get(net, []) + [sink for alias in aliases.get(net, [])
                                              for sink in base.sinks.get(alias, [])]

        def cone_sinks(net):
            return [(cell, pin) for cell, pin in net_sinks(net) if cell in cone_cells or cell in members]

        def shared_inverter(cell, pin):
            """Output net of an inverter that also drives cells outside the cone, else None."""
            if pin != "A" or base.library[base.cells[cell]["master"]]["outputs"].get("Y") != "!A":
                return None
            output = base.resolve(base.cells[cell]["pins"].get("Y", ""))
            ports = [alias for alias in [output] + aliases.get(output, []) if base.ports.get(alias) == "output"]
            outside = [sink for sink in net_sinks(output) if sink[0] not in cone_cells and sink[0] not in members]
            return output if (outside or ports) and cone_sinks(output) else None

        def gated(polarity, net):
            if polarity == "high":
                return lambda value: value(net) & ~full(value) & MASK
            return lambda value: (value(net) | full(value)) & MASK

        def inverse(polarity, net):
            function = gated(polarity, net)
            return lambda value: ~function(value) & MASK

        # Try each net as the cut, and where that fails, again with shared inverters left on the net
        others = [name for name in shared if name not in changed]
        found = []
        for net in sorted(cone_nets):
            pins = cone_sinks(net)
            if not pins:
                continue
            inverters = {}
            for cell, pin in pins:
                output = shared_inverter(cell, pin)
                if output:
                    inverters[(cell, pin)] = output
            kept = [sink for sink in pins if sink not in inverters]
            inverted = [sink for output in inverters.values() for sink in cone_sinks(output)]
            for polarity in ("low", "high"):
                overrides = {pin: gated(polarity, net) for pin in pins}
                value = base.simulate(leaves, overrides)
                if not mismatches(value, members) and not mismatches(value, others):
                    found.append((polarity, net, pins, {}))
                    continue
                if not inverters:
                    continue
                overrides = {pin: gated(polarity, net) for pin in kept}
                overrides.update({pin: inverse(polarity, net) for pin in inverted})
                value = base.simulate(leaves, overrides)
                if mismatches(value, members) or mismatches(value, others):
                    continue
                found.append((polarity, net, kept, {"inverters": inverters, "pins": inverted}))
        if not found:
            sys.exit(f"eco map: no enable net of {group} gives the saturating counter")
        say(f"{group}: {len(found)} enable cuts give the saturating counter: "
            + ", ".join(f"{net} ({polarity}, {len(pins)} sinks"
                        + (f", {len(split['pins'])} past {', '.join(sorted(set(split['inverters'].values())))}"
                           if split else "") + ")"
                        for polarity, net, pins, split in found))

        # Prefer a low enable, which an OR2 of full replaces, read from a register output of the same value where
        # one exists and else from the enable itself. A cut past shared inverters needs one more gate, so it is
        # taken only where no plain cut serves.
        base_value = base.simulate(leaves)
        choice = None
        for candidates in ([item for item in found if not item[3]], [item for item in found if item[3]]):
            for polarity, net, pins, split in candidates:
                if polarity != "low":
                    continue
                target = base_value(net)
                sources = sorted(leaf for leaf in cone_nets if base.driver_cell(leaf)
                                 and SEQUENTIAL.match(base.cells[base.driver_cell(leaf)]["master"])
                                 and base_value(leaf) == target)
                choice = ("or", net, pins, sources[0] if sources else net, split)
                break
            if choice is None:
                for polarity, net, pins, split in sorted(candidates,
                                                         key=lambda item: len(item[2]) + len(item[3].get("pins", []))):
                    if polarity != "high":
                        continue
                    driver = base.driver_cell(net)
                    complement = None
                    if driver and base.library[base.cells[driver]["master"]]["outputs"].get("Y") == "!A":
                        complement = base.resolve(base.cells[driver]["pins"]["A"])
                    choice = ("nor" if complement else "and", net, pins, complement, split)
                    break
            if choice is not None:
                break
        if choice is None:
            sys.exit(f"eco map: {group} has only low enable cuts with no register source")
        form, net, pins, complement, split = choice
        say(f"{group}: cut {net}, {form.upper()}2 form, at " + ", ".join(f"{cell}/{pin}" for cell, pin in pins)
            + (f", reading {complement}" if complement else ""))
        for (cell, pin), output in sorted(split.get("inverters", {}).items()):
            say(f"{group}: {cell}/{pin} stays on {net}, since {output} also leaves the cone, and a "
                f"{COMPLEMENT_ROLES[form][0].upper()} gives the complement to "
                + ", ".join(f"{sink}/{sink_pin}" for sink, sink_pin in cone_sinks(output)))

        # Take the NOR4 pair from the cluster nearest the counter's registers, and the enable's gates from the one
        # nearest the enable's sinks
        def nearest(roles, points, what):
            cx = sum(x for x, _ in points) / len(points)
            cy = sum(y for _, y in points) / len(points)
            choice = None
            for cluster, data in sorted(spares.items()):
                if any(role not in data["cells"] or data["cells"][role]["name"] in used_spares for role in roles):
                    continue
                cell = data["cells"][roles[0]]
                distance = abs(cell["x"] - cx) + abs(cell["y"] - cy)
                if choice is None or distance < choice[0]:
                    choice = (distance, cluster)
            if choice is None:
                sys.exit(f"eco map: no free cluster for {group}'s {what}")
            distance, cluster = choice
            for role in roles:
                used_spares.add(spares[cluster]["cells"][role]["name"])
            say(f"{group}: {what} in cluster {cluster} ({spares[cluster]['region']}), {distance:.1f} um from "
                f"({cx:.1f}, {cy:.1f})")
            return cluster

        full_cluster = nearest(FULL_ROLES[form], [places[name] for name in members], "full detect")
        inverted = split.get("pins", [])
        roles = (ENABLE_ROLES[form] if pins else []) + (COMPLEMENT_ROLES[form] if inverted else [])
        enable_cluster = nearest(roles, [places[cell] for cell, _ in pins + inverted],
                                 "enable gates" if inverted else "enable gate")
        plans.append({"group": group, "members": members, "qn": qn_nets, "net": net, "pins": pins,
                      "inverted": inverted, "full_cluster": full_cluster, "enable_cluster": enable_cluster,
                      "form": form, "complement": complement})

    # Build each bus's gates on the spares
    gate_edits = []
    moves = []
    for plan in plans:
        full = spares[plan["full_cluster"]]["cells"]
        gate = spares[plan["enable_cluster"]]["cells"]
        tag = f"{arguments.prefix}_{plan['group'].split('.')[-1]}"
        low, high, enable, not_enable = f"{tag}_full_low", f"{tag}_full_high", f"{tag}_enable", f"{tag}_not_enable"
        qn = plan["qn"]
        edits = [
            (full["nor4_0"]["name"], {"A": qn[0], "B": qn[1], "C": qn[2], "D": qn[3], "Y": low}),
            (full["nor4_1"]["name"], {"A": qn[4], "B": qn[5], "C": qn[6], "D": qn[7], "Y": high}),
        ]
        if plan["form"] == "and":
            edits.append((full["nand2"]["name"], {"A": low, "B": high, "Y": f"{tag}_not_full"}))
            inputs = {"A": plan["net"], "B": f"{tag}_not_full"}
        else:
            edits.append((full["and2"]["name"], {"A": low, "B": high, "Y": f"{tag}_full"}))
            inputs = {"A": plan["complement"], "B": f"{tag}_full"}

        # Drive the cut's sinks, and any sinks past a shared inverter, from a gate each
        outputs = []
        for roles, sinks, output in ((ENABLE_ROLES, plan["pins"], enable),
                                     (COMPLEMENT_ROLES, plan["inverted"], not_enable)):
            if not sinks:
                continue
            edits.append((gate[roles[plan["form"]][0]]["name"], {**inputs, "Y": output}))
            outputs.append(output)
            moves += [(cell, pin, output) for cell, pin in sinks]
            if plan["inverted"]:
                say(f"{plan['group']}: {output} takes " + ", ".join(f"{cell}/{pin}" for cell, pin in sinks))
        gate_edits += edits
        say(f"{plan['group']}: {', '.join(name for name, _ in edits)} -> {', '.join(outputs)}")

    # Apply the edit to the base's netlist and simulate its gates against the patched synthesis, on fresh words
    for name, pins in gate_edits:
        if name not in base.cells:
            sys.exit(f"eco map: spare {name} is not in the base's netlist")
        base.cells[name]["pins"] = dict(pins)
    for cell, pin, net in moves:
        base.cells[cell]["pins"][pin] = net
    base.index()
    for seed in (3, 4):
        leaves = random_leaves(seed, full_groups)
        new_value = new.simulate(leaves)
        reference = {name: new_value(new.cells[name]["pins"]["D"]) for name in shared}
        broken = mismatches(base.simulate(leaves), shared)
        if broken:
            sys.exit(f"eco map: the edited base differs from the patched synthesis at {broken[:5]}")
    say(f"edited base equals the patched synthesis at all {len(shared)} registers on {2 * WIDTH} random states")

    # Write the edit list
    lines = ["# Generated by scripts/eco_spare_map.py from the base's routed netlist and the patched synthesis", ""]
    lines.append("set eco_spare_edits [list \\")
    for name, pins in gate_edits:
        lines.append("  {{" + name + "} {" + " ".join("{" + pin + "} {" + net + "}" for pin, net in pins.items())
                     + "}} \\")
    lines.append("]")
    lines.append("set eco_pin_moves [list \\")
    for cell, pin, net in moves:
        lines.append("  {{" + cell + "} {" + pin + "} {" + net + "}} \\")
    lines.append("]")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print(f"eco map: wrote {arguments.out} and {arguments.report}")


if __name__ == "__main__":
    main()
