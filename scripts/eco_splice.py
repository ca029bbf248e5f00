#!/usr/bin/env python3
"""Splice the wiring of an ECO's changed nets from its routing session into the edited DEF."""

import argparse
import re
import sys
from pathlib import Path


def net_statements(text, path):
    """Each statement of the NETS section by net name, with the section's bounds."""
    match = re.search(r"^NETS (\d+) ;\s*$", text, re.M)
    if not match:
        sys.exit(f"eco splice: {path} has no NETS section")
    start = match.end()
    end = text.index("\nEND NETS", start)
    statements = {}
    for statement in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start:end], re.M | re.S):
        statements[statement.group(1)] = (start + statement.start(), start + statement.end(), statement.group(0))
    if len(statements) != int(match.group(1)):
        sys.exit(f"eco splice: {path} declares {match.group(1)} nets and holds {len(statements)}")
    return statements


def read_pin_vias(path):
    """Base VIA12s of the changed nets' pins, by net: (instance, pin, via, x, y, far end of a stub's M2)."""
    vias = {}
    columns = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split("\t")
        if columns is None:
            columns = words
            if columns != ["net", "instance", "pin", "via", "x", "y", "far"]:
                sys.exit(f"eco splice: {path}:{number}: unexpected header")
            continue
        if len(words) != 7:
            sys.exit(f"eco splice: {path}:{number}: unparsed line")
        net, instance, pin, via, x, y, far = words
        vias.setdefault(net, []).append((instance, pin, via, int(x), int(y), int(far)))
    return vias


def via_paths(entries):
    """Routing paths that put back each base VIA12, with a stub's M2 run to its far end."""
    paths = []
    for _, _, via, x, y, far in entries:
        paths.append(f"NEW M1 ( {x} {y} ) {via}" + (f" ( {far} * )" if far != x else ""))
    return paths


def connections(statement):
    head = re.split(r"\+ (?:ROUTED|USE|NONDEFAULTRULE|SOURCE|WEIGHT|FIXED|COVER)", statement, maxsplit=1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF of the edit, with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--pin-vias", help="base VIA12s of the changed nets' pins, which block pins stood in for")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    edited = Path(arguments.edited).read_text()
    routed = Path(arguments.routed).read_text()
    names = [line.strip() for line in Path(arguments.nets).read_text().splitlines() if line.strip()]
    if not names:
        sys.exit("eco splice: no changed net listed")
    pin_vias = read_pin_vias(arguments.pin_vias) if arguments.pin_vias else None
    edited_nets = net_statements(edited, arguments.edited)
    routed_nets = net_statements(routed, arguments.routed)

    # Replace each changed net's statement, from the end so that offsets hold
    replacements = []
    for name in names:
        key = name if name in edited_nets else re.sub(r"([\[\]])", r"\\\1", name)
        if key not in edited_nets or key not in routed_nets:
            sys.exit(f"eco splice: changed net {name} is missing from a DEF")
        start, end, old = edited_nets[key]
        new = routed_nets[key][2]
        if "ROUTED" in old:
            sys.exit(f"eco splice: {name} still has wiring in the edited DEF")
        if "ROUTED" not in new:
            sys.exit(f"eco splice: {name} has no wiring in the routing session")
        if pin_vias is None:
            if connections(old) != connections(new):
                sys.exit(f"eco splice: {name} connects other pins in the routing session")
        else:
            # The session's net joins only block pins, one for each base VIA12 of the edit's pins
            # The session's net joins a block pin for each base VIA12, and the edit's other pins (M2 pins) as they are
            entries = pin_vias.get(name, [])
            stood_in = {(instance, pin) for instance, pin, *_ in entries}
            edit_pins = [(instance.replace("\\", ""), pin) for instance, pin in connections(old) if instance != "PIN"]
            if not stood_in <= set(edit_pins):
                sys.exit(f"eco splice: {name}'s base VIA12s are not on the pins of the edit")
            session = connections(new)
            session_pins = [(instance.replace("\\", ""), pin) for instance, pin in session if instance != "PIN"]
            if session_pins != [pin for pin in edit_pins if pin not in stood_in] \
                    or len([pin for pin in session if pin[0] == "PIN"]) != len(entries):
                sys.exit(f"eco splice: {name} joins other pins in the routing session")
            routing = new[new.index("+ ROUTED"):].rstrip().rstrip(";").rstrip()
            head = old.rstrip().rstrip(";").rstrip()
            new = head + "\n      " + routing + "".join(f"\n      {path}" for path in via_paths(entries)) + " ;"
        replacements.append((start, end, new))
    text = edited
    for start, end, new in sorted(replacements, reverse=True):
        text = text[:start] + new + text[end:]
    Path(arguments.out).write_text(text)
    print(f"eco splice: wiring of {len(replacements)} nets spliced into {arguments.out}")


if __name__ == "__main__":
    main()
