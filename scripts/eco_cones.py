#!/usr/bin/env python3
"""Fan-in cones of the new and changed registers of a resynthesized netlist, as data for the ECO stage."""

import argparse
import fnmatch
import gzip
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CELL_LINE = re.compile(r"^\s+([A-Za-z]\w*)\s+(\\\S+|\S+)\s+\(\s*$")
PIN_LINE = re.compile(r"^\s+\.(\w+)\((.*?)\),?\s*$")


def read_directions(libraries):
    """Map each cell to its output pins, from Liberty."""
    outputs = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as file:
            cell = None
            pin = None
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    """Give the top's ports and each cell's master and pin connections."""
    text = Path(path).read_text()
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    cells = {}
    current = None
    for line in text.splitlines():
        match = CELL_LINE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            current = match.group(2).lstrip("\\")
            cells[current] = {"master": match.group(1), "pins": {}}
            continue
        if current is None:
            continue
        match = PIN_LINE.match(line)
        if match:
            cells[current]["pins"][match.group(1)] = match.group(2).strip().lstrip("\\").strip()
            continue
        if line.strip().startswith(");"):
            current = None
    return ports, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--changed", nargs="*", default=[], help="patterns of released registers whose logic changes")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl data file of registers, cone cells and leaves")
    arguments = parser.parse_args()

    outputs = read_directions(arguments.libs)
    _, old_cells = read_netlist(arguments.old)
    ports, cells = read_netlist(arguments.new)
    print(f"eco cones: {len(cells)} cells in the patched netlist, {len(old_cells)} in the released one")

    # Find each net's driver
    drivers = {}
    for name, cell in cells.items():
        master = cell["master"]
        if master not in outputs:
            sys.exit(f"eco cones: no Liberty view of {master} ({name})")
        for pin, net in cell["pins"].items():
            if pin in outputs[master] and net:
                drivers[net] = (name, pin)

    # Sort the registers into new, changed and kept
    registers = {name for name, cell in cells.items() if SEQUENTIAL.match(cell["master"])}
    old_registers = {name for name, cell in old_cells.items() if SEQUENTIAL.match(cell["master"])}
    new = sorted(registers - old_registers)
    changed = sorted(name for name in registers & old_registers
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.changed))
    for pattern in arguments.changed:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers & old_registers):
            sys.exit(f"eco cones: no released register matches {pattern}")
    removed = sorted(old_registers - registers)
    if removed:
        sys.exit(f"eco cones: the patch removes registers, which this stage does not handle: {removed[:5]}")
    print(f"eco cones: {len(new)} new registers, {len(changed)} changed registers")

    # Walk back from the data inputs of the new and changed registers to registers, macros and ports
    cone = {}
    leaves = {}
    roots = {}
    pending = []
    for name in new + changed:
        cell = cells[name]
        for pin, net in cell["pins"].items():
            if pin in outputs[cell["master"]] or pin == "CLK":
                continue
            roots.setdefault(name, {})[pin] = net
            pending.append(net)
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if re.fullmatch(r"1'b[01]|1'h[01]", net):
            leaves[net] = {"kind": "constant", "value": int(net[-1])}
            continue
        if net in ports and ports[net] == "input":
            leaves[net] = {"kind": "port", "name": net}
            continue
        if net not in drivers:
            sys.exit(f"eco cones: net {net} has no driver")
        name, pin = drivers[net]
        master = cells[name]["master"]
        if SEQUENTIAL.match(master) or not is_standard(master):
            leaves[net] = {"kind": "register" if SEQUENTIAL.match(master) else "macro", "instance": name, "pin": pin}
            continue
        cone[name] = cells[name]
        for input_pin, input_net in cells[name]["pins"].items():
            if input_pin not in outputs[master] and input_net:
                pending.append(input_net)

    # A leaf of a new register is connected once that register exists
    for net, leaf in leaves.items():
        if leaf["kind"] == "register":
            leaf["new"] = leaf["instance"] in new
            if not leaf["new"] and leaf["instance"] not in old_registers:
                sys.exit(f"eco cones: leaf register {leaf['instance']} is in neither netlist")
    counts = {}
    for cell in cone.values():
        counts[cell["master"]] = counts.get(cell["master"], 0) + 1
    print(f"eco cones: {len(cone)} cone cells, {len(leaves)} leaf nets "
          f"({sum(1 for leaf in leaves.values() if leaf['kind'] == 'register')} registers, "
          f"{sum(1 for leaf in leaves.values() if leaf['kind'] == 'port')} ports, "
          f"{sum(1 for leaf in leaves.values() if leaf['kind'] == 'constant')} constants)")

    # Write the edit as Tcl lists for the layout tool
    lines = ["# Generated by scripts/eco_cones.py from the patched and the released synthesized netlists", ""]
    lines.append("set eco_new_registers [list \\")
    for name in new:
        lines.append(f"  {tcl_cell(name, cells[name])} \\")
    lines.append("]")
    lines.append("set eco_changed_registers [list \\")
    for name in changed:
        lines.append(f"  {tcl_cell(name, cells[name])} \\")
    lines.append("]")
    lines.append("set eco_cone_cells [list \\")
    for name in sorted(cone):
        lines.append(f"  {tcl_cell(name, cone[name])} \\")
    lines.append("]")
    lines.append("set eco_leaves [list \\")
    for net in sorted(leaves):
        leaf = leaves[net]
        reference = leaf.get("instance", leaf.get("name", ""))
        fields = [net, leaf["kind"], reference, leaf.get("pin", ""), str(int(leaf.get("new", False)))]
        lines.append("  {" + " ".join("{" + field + "}" for field in fields) + "} \\")
    lines.append("]")
    lines.append("set eco_output_pins [dict create \\")
    masters = sorted({cell["master"] for cell in list(cone.values()) + [cells[name] for name in new + changed]})
    for master in masters:
        lines.append("  {" + master + "} {" + " ".join(sorted(outputs[master])) + "} \\")
    lines.append("]")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"eco cones: wrote {arguments.out}")


def tcl_cell(name, cell):
    """One cell as a Tcl list of name, master and pin-net pairs."""
    pins = " ".join("{" + pin + "} {" + net + "}" for pin, net in sorted(cell["pins"].items()))
    return "{{" + name + "} {" + cell["master"] + "} {" + pins + "}}"


def is_standard(master):
    return "_ASAP7_75t_" in master


if __name__ == "__main__":
    main()
