#!/usr/bin/env python3
# Launch check of the ring node's held words

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RULE = ("a held word's flops load on a condition made of their own domain's flops alone, so no reset synchronizer "
        "or reset pin reaches a held bit's data or enable, except the power-up reset of the word's request flop")
WORDS = [("config_hold", "config_request"), ("status_hold", "status_request")]

# Register inputs that act on one bit, and those that reset
BIT_PORTS = {"D", "AD", "SET", "CLR"}
RESET_PORTS = {"SRST", "ARST", "ALOAD", "AD", "SET", "CLR"}
ASYNC_PORTS = {"ARST", "ALOAD", "AD", "SET", "CLR"}
CLOCK_PORTS = {"CLK", "C"}
REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
             "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}
FINE_REGISTER = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE|DLATCH|DLATCHSR|SR|FF)_")
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
SEQUENTIAL_GROUP = re.compile(r"\b(ff|ff_bank|latch|latch_bank|statetable|memory)\s*\(|clock_gating_integrated_cell"
                              r"|\bclock\s*:\s*true")

# Keep the hierarchy through read_slang so that flatten leaves a scope cell naming each instance's module.
# opt_dff moves each register's reset and enable onto ports of their own.
YOSYS_SCRIPT = """\
{liberty}
read_slang --keep-hierarchy --ignore-assertions --top {top} {includes} {files}
hierarchy -top {top}
proc
flatten
opt_clean
opt_dff
opt_clean
write_json {netlist}
"""


class CheckError(Exception):
    pass


def say(text):
    print(f"launch check: {text}", flush=True)


def flag(value):
    text = str(value)
    return bool(text) and set(text) <= set("01") and int(text, 2) != 0


def kit_libraries():
    """The Liberty files that synthesis reads, as the make file names them."""
    # Name a description, so that make does not build the block's mended copy for this query, which other
    # levels' runs may be reading or writing at the same time
    run = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(ROOT), f"DESIGN_JSON={ROOT / 'design.json'}",
                          "--eval=launch-libraries: ; @echo $(SLOW_LIBS)", "launch-libraries"],
                         capture_output=True, text=True)
    if run.returncode != 0 or not run.stdout.split():
        raise CheckError(f"make did not name the Liberty files: {run.stderr.strip()}")
    return [str(ROOT / name) for name in run.stdout.split()]


def elaborate(description, libraries, work):
    """Flat netlist of the level's top, and the names of the blackbox cells."""
    top = description["top"]
    files = [ROOT / name for name in description["files"]]
    includes = [ROOT / name for name in description.get("inc", [])]
    missing = [str(path) for path in files + [Path(name) for name in libraries] if not path.is_file()]
    if missing:
        raise CheckError(f"missing input: {', '.join(missing[:5])}")
    netlist = work / "launch.json"
    script = work / "launch.ys"
    script.write_text(YOSYS_SCRIPT.format(
        liberty="\n".join(f"read_liberty -lib {name}" for name in libraries),
        top=top,
        includes=" ".join(f"-I {path}" for path in includes),
        files=" ".join(str(path) for path in files),
        netlist=netlist))
    yosys = shutil.which(os.environ.get("YOSYS", "yosys"))
    if yosys is None:
        raise CheckError("yosys not found")

    # Run with a short TMPDIR, which yosys needs on this machine
    environment = dict(os.environ, TMPDIR="/tmp")
    run = subprocess.run([yosys, "-q", "-l", str(work / "yosys.log"), str(script)],
                         capture_output=True, text=True, env=environment)
    if run.returncode != 0:
        log = (work / "yosys.log").read_text(errors="replace") if (work / "yosys.log").is_file() else ""
        errors = [line for line in log.splitlines() if re.search(r"error", line, re.I)]
        errors += [line for line in (run.stdout + run.stderr).splitlines() if line.strip()]
        errors = list(dict.fromkeys(errors))
        raise CheckError("yosys failed (--work keeps its log):\n  " + "\n  ".join(errors[-12:]))
    try:
        design = json.loads(netlist.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"unreadable netlist {netlist}: {error}")
    module = design.get("modules", {}).get(top)
    if module is None or "cells" not in module or "netnames" not in module:
        raise CheckError(f"netlist has no module {top}")
    blackboxes = {name for name, body in design["modules"].items()
                  if flag(body.get("attributes", {}).get("blackbox", 0))}
    return module, blackboxes


class Liberty:
    """Whether a library cell holds state, read from the first Liberty file that has it."""

    def __init__(self, paths):
        self.paths = list(paths)
        self.sequential = {}

    def is_sequential(self, cell):
        while cell not in self.sequential and self.paths:
            self.read(self.paths.pop(0))
        if cell not in self.sequential:
            raise CheckError(f"cell {cell} is in no Liberty file read")
        return self.sequential[cell]

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            self.sequential.setdefault(match.group(1), bool(SEQUENTIAL_GROUP.search(text, match.end(), end)))


class Netlist:
    def __init__(self, module, blackboxes, liberty, synchronizer, reset_pins):
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.blackboxes = blackboxes
        self.liberty = liberty
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)

        # Input ports, and the reset pins among them
        self.port_bits = set()
        self.pins = {}
        for name, port in module.get("ports", {}).items():
            if port["direction"] != "input":
                continue
            self.port_bits.update(bit for bit in port["bits"] if isinstance(bit, int))
            if name in reset_pins:
                for bit in port["bits"]:
                    self.pins[bit] = f"reset pin {name}"

        # Find every reset synchronizer by the scope cell that flatten left
        self.scopes = sorted(name for name, cell in self.cells.items()
                             if cell["type"] == "$scopeinfo"
                             and cell.get("attributes", {}).get("module", "").split("$")[0] == synchronizer)
        self.reached = {}
        self.outputs = {}

    def scope_of(self, cell_name):
        for scope in self.scopes:
            if cell_name.startswith(scope + "."):
                return scope
        return None

    def names(self, bit):
        """Public names of a bit, shortest first."""
        found = []
        for name, net in self.netnames.items():
            bits = net["bits"]
            if net.get("hide_name") or bit not in bits:
                continue
            found.append(name if len(bits) == 1 else f"{name}[{bits.index(bit)}]")
        return sorted(found, key=lambda name: (name.count("."), len(name), name))

    def describe(self, source):
        """A synchronizer's output net with the shortest name it has outside, or a reset pin."""
        if source not in self.outputs:
            return source
        names = self.names(self.outputs[source])
        inside = [name for name in names if name.startswith(source + ".")]
        outside = [name for name in names if not name.startswith(source + ".")]
        label = inside[0] if inside else source
        return f"{label} ({outside[0]})" if outside else label

    def register(self, bit):
        """The register cell that drives a bit, and the bit's index in it, or None."""
        driver = self.driver.get(bit)
        if driver is None:
            return None
        name, _, index = driver
        kind = self.cells[name]["type"]
        if kind in REGISTERS or FINE_REGISTER.match(kind):
            return name, index
        return None

    def register_inputs(self, name, index, ports):
        """Bits on the named ports of a register that act on one of its bits, or on any with no index."""
        connections = self.cells[name]["connections"]
        bits = []
        for port in sorted(ports):
            values = connections.get(port, [])
            bits += [values[index]] if port in BIT_PORTS and index is not None and index < len(values) else values
        return bits

    def register_name(self, name):
        names = self.names(self.cells[name]["connections"]["Q"][0])
        return names[0].split("[")[0] if names else name

    def inputs(self, name, index):
        """Bits that one output bit of a cell follows in the same cycle."""
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell.get("parameters", {})
        if kind in REGISTERS or FINE_REGISTER.match(kind):
            return []
        if kind in BITWISE:
            bits = []
            for port in ("A", "B"):
                values = connections.get(port, [])
                if index < len(values):
                    bits.append(values[index])
                elif values and flag(parameters.get(f"{port}_SIGNED", 0)):
                    bits.append(values[-1])
            return bits
        if kind == "$mux":
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        if kind == "$bwmux":
            return [connections["A"][index], connections["B"][index], connections["S"][index]]
        if kind == "$pmux":
            width = len(connections["A"])
            return [connections["A"][index]] + connections["B"][index::width] + connections["S"]
        if kind in ("$memrd", "$memrd_v2"):
            if flag(parameters.get("CLK_ENABLE", 0)):
                return []
            return connections.get("ADDR", []) + connections.get("EN", [])
        if kind in ("$mem", "$mem_v2"):
            if "0" not in str(parameters.get("RD_CLK_ENABLE", "0")):
                return []
            return connections.get("RD_ADDR", []) + connections.get("RD_EN", [])
        if kind in self.blackboxes and self.liberty.is_sequential(kind):
            return []

        # Take every input of any other cell, as word-level arithmetic mixes its bits
        directions = cell.get("port_directions", {})
        return [bit for port, values in connections.items() if directions.get(port) == "input" for bit in values]

    def sources(self, bits):
        """Reset synchronizers and reset pins that reach any of the bits, cut at registers and ports."""
        found = set()
        for bit in bits:
            found |= self.reach(bit)
        return found

    def reach(self, first):
        if not isinstance(first, int):
            return frozenset()

        # Walk depth first and keep each bit's answer. A bit is None while its inputs are open, so that a
        # combinational loop ends instead of going round.
        stack = [(first, False)]
        while stack:
            bit, expanded = stack.pop()
            if not expanded and bit in self.reached:
                continue
            driver = self.driver.get(bit)
            if driver is None:
                self.reached[bit] = frozenset([self.pins[bit]]) if bit in self.pins else frozenset()
                continue
            name, _, index = driver
            scope = self.scope_of(name)
            if scope is not None:
                self.outputs.setdefault(scope, bit)
                self.reached[bit] = frozenset([scope])
                continue
            inputs = [other for other in self.inputs(name, index) if isinstance(other, int)]
            if not expanded:
                self.reached[bit] = None
                stack.append((bit, True))
                stack += [(other, False) for other in inputs if other not in self.reached]
                continue
            found = set()
            for other in inputs:
                found |= self.reached.get(other) or frozenset()
            self.reached[bit] = frozenset(found)
        return self.reached[first] or frozenset()

    def edge(self, bits):
        """Registers, input port bits and logic cells of the combined input cone of the bits."""
        registers = set()
        ports = set()
        logic = set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            register = self.register(bit)
            driver = self.driver.get(bit)
            if register is not None:
                registers.add(register[0])
            elif driver is None:
                if bit in self.port_bits:
                    ports.add(bit)
            elif self.scope_of(driver[0]) is None:
                logic.add(driver[0])
                stack += [other for other in self.inputs(driver[0], driver[2]) if isinstance(other, int)]
        return registers, ports, logic


def bit_ranges(indices):
    """Indices as ranges, highest first, such as 115:64, 7, 3:0."""
    ranges = []
    for index in sorted(indices, reverse=True):
        if ranges and ranges[-1][1] == index + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ", ".join(f"{high}:{low}" if high != low else str(high) for high, low in ranges)


def check_word(netlist, instance, word, request):
    """Findings for one held word and its request flop, and the word's width."""
    findings = []
    word_name = f"{instance}.{word}"
    request_name = f"{instance}.{request}"
    for name in (word_name, request_name):
        if name not in netlist.netnames:
            raise CheckError(f"register {name} not found")

    # Find the request flop and its power-up reset
    request_bits = netlist.netnames[request_name]["bits"]
    request_register = netlist.register(request_bits[0]) if len(request_bits) == 1 else None
    if request_register is None:
        raise CheckError(f"{request_name} is not a one-bit register")
    cell, index = request_register
    request_resets = netlist.sources(netlist.register_inputs(cell, index, RESET_PORTS))
    if len(request_resets) != 1 or next(iter(request_resets)) not in netlist.scopes:
        named = ", ".join(netlist.describe(source) for source in sorted(request_resets)) or "none"
        findings.append(f"{request_name}: needs exactly one power-up reset from a synchronizer, has {named}")
        return findings, 0
    powerup = next(iter(request_resets))
    say(f"{request_name}: {netlist.cells[cell]['type']} reset by {netlist.describe(powerup)}")

    # Trace every bit of the held word
    net = netlist.netnames[word_name]
    word_bits = net["bits"]
    offset = net.get("offset", 0)
    missing = []
    shared = []
    unreset = []
    offending = {}
    asynchronous = {}
    cone = []
    for position, bit in enumerate(word_bits):
        register = netlist.register(bit)
        if register is None:
            missing.append(position + offset)
            continue
        cell, index = register
        ports = set(netlist.cells[cell]["connections"]) - CLOCK_PORTS
        resets = netlist.register_inputs(cell, index, ports & RESET_PORTS)
        inputs = netlist.register_inputs(cell, index, ports - RESET_PORTS)
        cone += resets + inputs

        # Sort the bit by its own reset
        own = netlist.sources(resets)
        if own == {powerup}:
            shared.append(position + offset)
        elif not own:
            unreset.append(position + offset)
        for source in own - {powerup}:
            offending.setdefault((source, "reset"), []).append(position + offset)

        # Trace the data and load condition
        for source in netlist.sources(inputs) - {powerup}:
            offending.setdefault((source, ""), []).append(position + offset)

        # Take the registers at the cone's edge whose asynchronous reset can change them without a clock edge
        for edge_register in netlist.edge(resets + inputs)[0]:
            if edge_register not in asynchronous:
                asynchronous[edge_register] = netlist.sources(
                    netlist.register_inputs(edge_register, None, ASYNC_PORTS)) - {powerup}
            for source in asynchronous[edge_register]:
                offending.setdefault((source, edge_register), []).append(position + offset)
    if missing:
        raise CheckError(f"{word_name}[{bit_ranges(missing)}] not driven by a register")
    registers, ports, logic = netlist.edge(cone)
    say(f"{word_name}: {len(word_bits)} bits, cone of {len(logic)} logic cells cut at {len(registers)} registers "
        f"and {len(ports)} input port bits")
    if shared:
        say(f"{word_name}[{bit_ranges(shared)}]: reset with its request")
    if unreset:
        say(f"{word_name}[{bit_ranges(unreset)}]: no reset")
    for (source, through), positions in sorted(offending.items()):
        bits = f"{word_name}[{bit_ranges(positions)}] ({len(positions)} of {len(word_bits)} bits)"
        if through == "reset":
            findings.append(f"{bits}: reset by {netlist.describe(source)}, not by its request's reset")
        elif through:
            findings.append(f"{bits}: data or enable reaches {netlist.describe(source)} through the asynchronous "
                            f"reset of {netlist.register_name(through)}")
        else:
            findings.append(f"{bits}: data or enable reaches {netlist.describe(source)}")
    return findings, len(word_bits)


def main():
    parser = argparse.ArgumentParser(description="Launch check of the ring node's held words. Exits 1 on a "
                                                 "finding and 2 when the check could not be made.")
    parser.add_argument("design", type=Path, help="design description (design.json) of the level")
    parser.add_argument("--instance", default="u_cfg_ring", help="ring node instance in the top")
    parser.add_argument("--synchronizer", default="reset_sync", help="module of the reset synchronizers")
    parser.add_argument("--lib", action="append", help="Liberty file read as blackboxes (default: synthesis's)")
    parser.add_argument("--work", type=Path, help="folder that keeps the yosys script, log and netlist")
    arguments = parser.parse_args()
    started = time.monotonic()
    say(f"rule: {RULE}")

    try:
        description = json.loads(arguments.design.read_text())
        for key in ("top", "files"):
            if key not in description:
                raise CheckError(f"{arguments.design} has no '{key}'")
        reset_pins = {entry["port"] for entry in [description.get("reset")] + description.get("more_resets", [])
                      if entry}
        libraries = arguments.lib or kit_libraries()

        # Elaborate the level
        say(f"elaborating {description['top']} from {len(description['files'])} files and "
            f"{len(libraries)} Liberty files")
        with tempfile.TemporaryDirectory(prefix="launch_", dir="/tmp") as scratch:
            work = arguments.work or Path(scratch)
            work.mkdir(parents=True, exist_ok=True)
            module, blackboxes = elaborate(description, libraries, work)
        say(f"elaborated in {time.monotonic() - started:.1f} s: {len(module['cells'])} cells")
        netlist = Netlist(module, blackboxes, Liberty(libraries), arguments.synchronizer, reset_pins)
        if not netlist.scopes:
            raise CheckError(f"no instance of {arguments.synchronizer} found")
        say(f"{len(netlist.scopes)} reset synchronizers: {', '.join(netlist.scopes)}; "
            f"reset pins: {', '.join(sorted(reset_pins)) or 'none'}")

        # Trace each held word
        findings = []
        checked = 0
        for word, request in WORDS:
            say(f"tracing {arguments.instance}.{word}")
            word_findings, width = check_word(netlist, arguments.instance, word, request)
            findings += word_findings
            checked += width
    except (CheckError, OSError, ValueError, KeyError, TypeError) as error:
        say(f"ERROR: {error}")
        say(f"FAIL: could not check {arguments.design} ({time.monotonic() - started:.1f} s)")
        return 2

    for finding in findings:
        say(f"FINDING: {finding}")
    seconds = time.monotonic() - started
    if findings:
        plural = "s" if len(findings) > 1 else ""
        say(f"FAIL: {len(findings)} finding{plural} in {arguments.design}. A transfer launched in the cycle in which "
            f"a reset asserts can carry a word that is part old and part new ({seconds:.1f} s)")
        return 1
    say(f"PASS: {checked} held bits in {arguments.design} load only on their own domain's state ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
