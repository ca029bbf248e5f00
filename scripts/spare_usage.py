#!/usr/bin/env python3
# Spare-cell usage of an ECO against its base

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

SUFFIX = "_ASAP7_75t_R"
ROLES = ["nor4_0", "nor4_1", "nand4", "nand2", "nor2", "and2", "or2", "aoi22", "oai22", "ao22", "xor2", "xnor2",
         "inv_0", "inv_1", "buf_0", "buf_1", "hold", "flop", "tielo"]
REGIONS = ["tile", "channel", "scheduler", "pick", "formatter", "ring"]
HEADER = ["cluster", "region", "name", "master", "x_um", "y_um"]
TIE_MASTER = "TIELOx1"

# Output, inputs held on the tie net, and clock of each spare master
PINS = {
    "NOR4xp25": ("Y", ("A", "B", "C", "D"), None),
    "NAND4xp25": ("Y", ("A", "B", "C", "D"), None),
    "NAND2xp5": ("Y", ("A", "B"), None),
    "NOR2xp67": ("Y", ("A", "B"), None),
    "AND2x2": ("Y", ("A", "B"), None),
    "OR2x2": ("Y", ("A", "B"), None),
    "AOI22xp5": ("Y", ("A1", "A2", "B1", "B2"), None),
    "OAI22xp5": ("Y", ("A1", "A2", "B1", "B2"), None),
    "AO22x1": ("Y", ("A1", "A2", "B1", "B2"), None),
    "XOR2xp5": ("Y", ("A", "B"), None),
    "XNOR2xp5": ("Y", ("A", "B"), None),
    "INVx1": ("Y", ("A",), None),
    "BUFx2": ("Y", ("A",), None),
    "HB1xp67": ("Y", ("A",), None),
    "SDFHx1": ("QN", ("D", "SE", "SI"), "CLK"),
    TIE_MASTER: ("L", (), None),
}


class InputError(Exception):
    pass


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def say(message):
    print(f"spare usage: {message}", flush=True)


class Design:
    """Components and pin connections of one DEF."""

    def __init__(self):
        self.components = {}
        self.pin_nets = {}
        self.net_pins = defaultdict(list)
        self.nets = 0


def parse_component(words, path, number):
    if len(words) < 4:
        raise InputError(f"{path}:{number}: component statement without a master")
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError(word)
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            except (IndexError, ValueError) as error:
                raise InputError(f"{path}:{number}: unreadable {word} location of {words[1]}") from error
    return words[1], (words[2], place)


def parse_connections(words, path, number):
    """Instance and pin pairs of a net statement, up to its first option."""
    pairs = []
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] != "(":
            raise InputError(f"{path}:{number}: unexpected '{words[index]}' in the connections of {words[1]}")
        end = words.index(")", index)
        if end < index + 3:
            raise InputError(f"{path}:{number}: short connection in {words[1]}")
        pairs.append((words[index + 1], words[index + 2]))
        index = end + 1
    return pairs


def read_def(path):
    if not Path(path).is_file():
        raise InputError(f"DEF {path} is missing")
    design = Design()
    section = None
    declared = {}
    parsed = Counter()
    statement = []
    start = 0
    routing = False
    try:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                if not words:
                    continue

                # Track the sections that matter
                if section is None:
                    if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) == 3 and words[2] == ";":
                        section = words[0]
                        declared[section] = int(words[1])
                    continue
                if words[0] == "END" and words[1:2] == [section] and not statement:
                    section = None
                    continue

                # Skip routing until the statement ends
                if routing:
                    if words[-1] == ";":
                        routing = False
                    continue
                if not statement:
                    if words[0] != "-":
                        raise InputError(f"{path}:{number}: expected a statement in {section}, found '{words[0]}'")
                    start = number
                statement.extend(words)
                if section != "COMPONENTS" and "+" in words and words[-1] != ";":
                    routing = True
                elif words[-1] != ";":
                    continue

                # Take one complete statement
                parsed[section] += 1
                if section == "COMPONENTS":
                    name, value = parse_component(statement, path, start)
                    if name in design.components:
                        raise InputError(f"{path}:{start}: component {name} appears twice")
                    design.components[name] = value
                else:
                    net = statement[1]
                    for instance, pin in parse_connections(statement, path, start):
                        if instance == "*":
                            continue
                        design.pin_nets[(instance, pin)] = net
                        design.net_pins[net].append((instance, pin))
                statement = []
    except UnicodeDecodeError as error:
        raise InputError(f"DEF {path} is not text: {error}") from error
    except ValueError as error:
        raise InputError(f"DEF {path} is unparsable: {error}") from error
    if section is not None:
        raise InputError(f"DEF {path} ends inside {section}")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise InputError(f"DEF {path} has no {name} section")
    for name, count in declared.items():
        if parsed[name] != count:
            raise InputError(f"DEF {path} declares {count} {name} but holds {parsed[name]}")
    design.nets = parsed["NETS"] + parsed["SPECIALNETS"]
    return design


def read_spares(path):
    if not Path(path).is_file():
        raise InputError(f"spare list {path} is missing")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != HEADER:
        raise InputError(f"{path}: the first line must be the header '{' '.join(HEADER)}'")
    spares = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            continue
        if len(words) != len(HEADER):
            raise InputError(f"{path}:{number}: expected {len(HEADER)} columns, found {len(words)}")
        cluster, region, name, master, x, y = words
        try:
            float(x), float(y)
        except ValueError as error:
            raise InputError(f"{path}:{number}: unreadable position {x} {y}") from error
        prefix = f"spare_{cluster}_"
        role = name[len(prefix):] if name.startswith(prefix) else None
        if not re.fullmatch(r"c\d{3}", cluster) or role not in ROLES:
            raise InputError(f"{path}:{number}: {name} is not spare_{cluster}_ROLE with a known role")
        if region not in REGIONS:
            raise InputError(f"{path}:{number}: unknown region {region}")
        if not master.endswith(SUFFIX) or master[:-len(SUFFIX)] not in PINS:
            raise InputError(f"{path}:{number}: no pin table for master {master}")
        if name in spares:
            raise InputError(f"{path}:{number}: {name} is listed twice")
        spares[name] = {"cluster": cluster, "region": region, "role": role, "master": master}
    if not spares:
        raise InputError(f"{path}: no spare cells listed")
    return spares


def place_text(place):
    return "no location" if place is None else f"({place[0]}, {place[1]}) {place[2]}"


def component_differences(base, eco):
    """Lines naming every component that differs in name, master, position or orientation."""
    lines = []
    for name in sorted(base.components.keys() - eco.components.keys()):
        lines.append(f"{name} is only in the base")
    for name in sorted(eco.components.keys() - base.components.keys()):
        lines.append(f"{name} is only in the ECO")
    for name in sorted(base.components.keys() & eco.components.keys()):
        (base_master, base_place), (eco_master, eco_place) = base.components[name], eco.components[name]
        if base_master != eco_master:
            lines.append(f"{name} is {base_master} in the base, {eco_master} in the ECO")
        if base_place != eco_place:
            lines.append(f"{name} is at {place_text(base_place)} in the base, {place_text(eco_place)} in the ECO")
    return lines


def usage(name, spare, design, base, tie_inputs):
    """Why a spare counts as used in this design; empty when it is still tied off."""
    output, inputs, clock = PINS[spare["master"][:-len(SUFFIX)]]
    tie = f"spare_{spare['cluster']}_tie"
    reasons = []
    driven = design.pin_nets.get((name, output))
    if spare["master"].startswith(TIE_MASTER):
        if driven != tie:
            reasons.append(f"{output} on {driven or 'no net'} instead of {tie}")
        else:
            loads = [pin for pin in design.net_pins[tie]
                     if pin != (name, output) and pin not in tie_inputs[spare["cluster"]]]
            if loads:
                reasons.append(f"{tie} also reaches {' '.join('/'.join(pin) for pin in loads[:3])}"
                               f"{' and more' if len(loads) > 3 else ''}")
    elif driven is not None and (driven != f"{name}_{output.lower()}" or design.net_pins[driven] != [(name, output)]):
        # An open output sits on its stub net alone; any other net means the output is used
        reasons.append(f"{output} drives {driven}")
    for pin in inputs:
        net = design.pin_nets.get((name, pin))
        if net != tie:
            reasons.append(f"{pin} on {net or 'no net'}")

    # Compare the clock with the base, because the spare flop is clocked there already
    if clock:
        net, base_net = design.pin_nets.get((name, clock)), base.pin_nets.get((name, clock))
        if net != base_net:
            reasons.append(f"{clock} moved from {base_net or 'no net'} to {net or 'no net'}")
    return reasons


def print_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    say(title)
    for row in [header] + rows:
        cells = [str(value).ljust(width) if column < 2 and not str(value).isdigit() else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        print("  " + "  ".join(cells).rstrip())


def report(spares, used):
    by_role = Counter((spare["role"], spare["master"]) for spare in spares.values())
    used_role = Counter((spares[name]["role"], spares[name]["master"]) for name in used)
    rows = [[role, master, total, used_role[(role, master)], total - used_role[(role, master)]]
            for (role, master), total in sorted(by_role.items(), key=lambda item: (ROLES.index(item[0][0]),
                                                                                   item[0][1]))]
    rows.append(["all", "", len(spares), len(used), len(spares) - len(used)])
    print_table("by type", ["role", "master", "total", "used", "left"], rows)

    by_region = Counter(spare["region"] for spare in spares.values())
    used_region = Counter(spares[name]["region"] for name in used)
    rows = [[region, by_region[region], used_region[region], by_region[region] - used_region[region]]
            for region in REGIONS if by_region[region]]
    rows.append(["all", len(spares), len(used), len(spares) - len(used)])
    print_table("by region", ["region", "total", "used", "left"], rows)


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells that an ECO has used.")
    parser.add_argument("--base", required=True, help="DEF of the spare-cell base")
    parser.add_argument("--eco", required=True, help="DEF of the ECO level")
    parser.add_argument("--list", required=True, help="spare list written by the spare-cell stage")
    parser.add_argument("--used-out", help="file for the used spares' names, one a line")
    arguments = parser.parse_args()

    try:
        spares = read_spares(arguments.list)
        say(f"{len(spares)} spares in {len({spare['cluster'] for spare in spares.values()})} clusters "
            f"from {arguments.list}")
        designs = []
        for side, path in (("base", arguments.base), ("ECO", arguments.eco)):
            start = time.monotonic()
            designs.append(read_def(path))
            say(f"{side} {path}: {len(designs[-1].components)} components, {designs[-1].nets} nets "
                f"({time.monotonic() - start:.1f} s)")
        base, eco = designs

        # Hold the ECO to the base's cells and placement
        differences = component_differences(base, eco)
        if differences:
            for line in differences[:20]:
                say(f"difference: {line}")
            raise InputError(f"{plural(len(differences), 'component difference')} between the base and the ECO")
        say("components equal in name, master, position and orientation")

        # Match the list with the base
        for name, spare in spares.items():
            if name not in base.components:
                raise InputError(f"listed spare {name} is not in the base")
            if base.components[name][0] != spare["master"]:
                raise InputError(f"listed spare {name} is {spare['master']}, the base has {base.components[name][0]}")
        pattern = re.compile(rf"spare_c\d{{3}}_({'|'.join(ROLES)})")
        unlisted = sorted(name for name in base.components if pattern.fullmatch(name) and name not in spares)
        if unlisted:
            raise InputError(f"{len(unlisted)} spares in the base are not listed, such as {' '.join(unlisted[:5])}")

        # Judge every spare in both designs
        tie_inputs = defaultdict(set)
        for name, spare in spares.items():
            tie_inputs[spare["cluster"]].update((name, pin) for pin in PINS[spare["master"][:-len(SUFFIX)]][1])
        already = {name: usage(name, spare, base, base, tie_inputs) for name, spare in spares.items()}
        already = {name: reasons for name, reasons in already.items() if reasons}
        for name in sorted(already)[:10]:
            say(f"note: {name} is already off its tie in the base: {'; '.join(already[name])}")
        if already:
            say(f"note: {len(already)} spares are already off their ties in the base")
        used = {}
        for name, spare in spares.items():
            reasons = usage(name, spare, eco, base, tie_inputs)
            if reasons:
                used[name] = reasons
        for name in sorted(used):
            say(f"used {name} ({spares[name]['role']}, {spares[name]['region']}): {'; '.join(used[name])}")
        report(spares, used)
        if arguments.used_out:
            Path(arguments.used_out).parent.mkdir(parents=True, exist_ok=True)
            Path(arguments.used_out).write_text("".join(f"{name}\n" for name in sorted(used)))
            say(f"wrote {plural(len(used), 'name')} to {arguments.used_out}")
    except (InputError, OSError) as error:
        say(f"FAIL: {error}")
        return 1
    say(f"PASS: {len(used)} of {len(spares)} spares used, {len(spares) - len(used)} left")
    return 0


if __name__ == "__main__":
    sys.exit(main())
