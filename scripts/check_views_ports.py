#!/usr/bin/env python3
# Read-back of a Verilog model's ports against its abstract

import argparse
import json
import sys


def lef_signals(path):
    """Signal pins of the pin table that flow/views_check_abstract.tcl wrote, as {name: direction}."""
    pins = {}
    with open(path) as table:
        for line in table:
            words = line.split()
            if words[0] == "pin" and words[3] not in ("POWER", "GROUND"):
                pins[words[1]] = words[2].lower()
    return pins


def model_ports(path, module):
    """Ports of a module in a ports file of Yosys's JSON layout, one name for each bit."""
    modules = json.load(open(path))["modules"]
    if module not in modules:
        return None
    ports = {}
    for name, port in modules[module]["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and offset == 0:
            ports[name] = port["direction"]
            continue
        for index in range(width):
            ports[f"{name}[{offset + index}]"] = port["direction"]
    return ports


def main():
    parser = argparse.ArgumentParser(description="Compare a model's ports with the signal pins of its LEF.")
    parser.add_argument("--ports", required=True, help="ports file of the model")
    parser.add_argument("--pins", required=True, help="pin table of the LEF")
    parser.add_argument("--module", required=True)
    arguments = parser.parse_args()

    pins = lef_signals(arguments.pins)
    ports = model_ports(arguments.ports, arguments.module)
    if ports is None:
        print(f"views check: FAIL: no module {arguments.module} in {arguments.ports}")
        print("views check: model: 0 passed, 1 failed")
        return 1
    print(f"views check: model {arguments.module} has {len(ports)} port bits, the LEF {len(pins)} signal pins")
    only_lef = sorted(set(pins) - set(ports))
    only_model = sorted(set(ports) - set(pins))
    turned = sorted(name for name in set(pins) & set(ports) if pins[name] != ports[name])
    failed = 0
    for ok, message in [
        (not only_lef, f"every LEF pin is a port of the model ({len(only_lef)} not: {' '.join(only_lef[:5])})"),
        (not only_model, f"every port of the model is a LEF pin ({len(only_model)} not: {' '.join(only_model[:5])})"),
        (not turned, f"directions agree ({len(turned)} differ: {' '.join(turned[:5])})"),
    ]:
        failed += not ok
        print(f"views check: {'pass' if ok else 'FAIL'}: {message}")
    print(f"views check: model: {3 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
