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


def connections(statement):
    head = re.split(r"\+ (?:ROUTED|USE|NONDEFAULTRULE|SOURCE|WEIGHT|FIXED|COVER)", statement, maxsplit=1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF of the edit, with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    edited = Path(arguments.edited).read_text()
    routed = Path(arguments.routed).read_text()
    names = [line.strip() for line in Path(arguments.nets).read_text().splitlines() if line.strip()]
    if not names:
        sys.exit("eco splice: no changed net listed")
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
        if connections(old) != connections(new):
            sys.exit(f"eco splice: {name} connects other pins in the routing session")
        if "ROUTED" in old:
            sys.exit(f"eco splice: {name} still has wiring in the edited DEF")
        if "ROUTED" not in new:
            sys.exit(f"eco splice: {name} has no wiring in the routing session")
        replacements.append((start, end, new))
    text = edited
    for start, end, new in sorted(replacements, reverse=True):
        text = text[:start] + new + text[end:]
    Path(arguments.out).write_text(text)
    print(f"eco splice: wiring of {len(replacements)} nets spliced into {arguments.out}")


if __name__ == "__main__":
    main()
