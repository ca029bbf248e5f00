#!/usr/bin/env python3
"""SRAM clock gate check of a placed or routed DEF.

Every SRAM's clock pin must be driven by a clock gate of its own: the pin's net joins exactly one integrated clock
gate's GCLK output and the SRAM's clk pin, no gate drives two SRAMs, each gate's clock input is on a net with a
driver, and no gate's enable is tied to a constant.
"""

import argparse
import re
import sys

SRAM_MASTER = re.compile(r"^fakeram")
GATE_MASTER = re.compile(r"^ICG")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
# Pins that drive their net, by master pattern
OUTPUT_PINS = {"GCLK", "Y", "H", "L", "QN", "Q", "CON", "SN", "rd_out"}


class CheckError(Exception):
    pass


def read_def(path):
    """Components (name to master) and nets (name to list of (instance, pin)) of a DEF."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section is None:
                continue
            statement += words
            if words[-1] != ";":
                continue
            if statement[0] == "-":
                name = statement[1].replace("\\", "")
                if section == "COMPONENTS":
                    components[name] = statement[2]
                else:
                    pins = []
                    index = 2
                    # The connections come first, as ( instance pin ), before any + item or the routing
                    while index + 3 < len(statement) and statement[index] == "(":
                        if statement[index + 3] != ")":
                            raise CheckError(f"{path}: unparsed connection in net {name}: {statement[index:index + 4]}")
                        pins.append((statement[index + 1].replace("\\", ""), statement[index + 2]))
                        index += 4
                    nets[name] = pins
            statement = []
    if not components or not nets:
        raise CheckError(f"{path} has no COMPONENTS or no NETS")
    return components, nets


def check(path):
    components, nets = read_def(path)
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    srams = sorted(name for name, master in components.items() if SRAM_MASTER.match(master))
    if not srams:
        raise CheckError(f"{path} has no SRAM")
    failures = []
    gate_of = {}
    for sram in srams:
        net = pin_net.get((sram, "clk"))
        if net is None:
            failures.append(f"{sram}: clock pin unconnected")
            continue
        others = [(instance, pin) for instance, pin in nets[net] if (instance, pin) != (sram, "clk")]
        gates = [(instance, pin) for instance, pin in others
                 if instance in components and GATE_MASTER.match(components[instance]) and pin == "GCLK"]
        if len(gates) != 1 or len(others) != 1:
            described = ", ".join(f"{instance}/{pin} ({components.get(instance, 'port')})" for instance, pin in others)
            failures.append(f"{sram}: clock net {net} joins {described or 'nothing'}, not one gate alone")
            continue
        gate = gates[0][0]
        if gate in gate_of.values():
            failures.append(f"{sram}: gate {gate} drives another SRAM too")
        gate_of[sram] = gate
        clock_net = pin_net.get((gate, "CLK"))
        if clock_net is None or not any(pin in OUTPUT_PINS or instance == "PIN" for instance, pin in nets[clock_net]
                                        if (instance, pin) != (gate, "CLK")):
            failures.append(f"{sram}: gate {gate} has no driven clock input")
        enable_net = pin_net.get((gate, "ENA"))
        if enable_net is None:
            failures.append(f"{sram}: gate {gate} has no enable")
        else:
            ties = [instance for instance, pin in nets[enable_net]
                    if instance in components and TIE_MASTER.match(components[instance])]
            if ties:
                failures.append(f"{sram}: gate {gate} has its enable tied by {ties[0]}")
    return srams, gate_of, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    try:
        srams, gate_of, failures = check(arguments.def_file)
    except (CheckError, OSError) as error:
        print(f"SRAM gates: FAIL: {error}")
        return 1
    for failure in failures:
        print(f"SRAM gates: {failure}")
    masters = sorted({gate_of[sram] for sram in gate_of})
    if failures:
        print(f"SRAM gates: FAIL: {len(failures)} of {len(srams)} SRAMs in {arguments.def_file}")
        return 1
    print(f"SRAM gates: PASS: {len(srams)} SRAMs, each clock pin driven by a gate of its own "
          f"({len(masters)} gates) in {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
