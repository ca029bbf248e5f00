#!/usr/bin/env python3
# Scan shift test runner

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
sys.dont_write_bytecode = True

import scan_balance  # noqa: E402

SEQUENTIAL_OUTPUT_DELAY_NS = 0.5
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def fail(message):
    print(f"scan test: FAIL: {message}", flush=True)
    sys.exit(1)


def netlist_cells(path):
    """Return the module name and a map of instance name to cell type."""
    module = None
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if not match:
                continue
            cell, name = match.groups()
            if cell == "module":
                module = name
            elif cell not in KEYWORDS:
                cells[name.lstrip("\\")] = cell
    return module, cells


def write_models(cell_types, folder):
    """Copy the kit's cell models for every threshold flavour in use."""
    stdcell = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(stdcell.glob("asap7sc7p5t_*.v"))
    if not sources:
        fail(f"no cell models in {stdcell} (is FLOW_HOME set?)")
    flavours = {"R"}
    for cell in cell_types:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if match:
            flavours.add(match.group(1))
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    defined = set()

    # Gather the primitives once, ahead of the cells, since the kit repeats them in several files
    primitive_pattern = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", flags=re.S | re.M)
    primitives = {}
    texts = {}
    for source in sources:
        text = source.read_text()
        for match in primitive_pattern.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        text = primitive_pattern.sub("", text)

        # Delay register outputs so that a zero-delay clock tree cannot race the shift
        if "_SEQ_" in source.name:
            text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);",
                          rf"buf #({SEQUENTIAL_OUTPUT_DELAY_NS}) (\1, \2);", text)
        texts[source] = text
    target = folder / "primitives.v"
    target.write_text("`timescale 1ns/10ps\n" + "\n".join(primitives.values()) + "\n")
    written.append(target)

    # Copy the cells once for each flavour
    for source, text in texts.items():
        for flavour in sorted(flavours):
            copy = text
            if flavour != "R":
                copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", copy)
            target = folder / f"{source.stem}_{flavour}.v"
            target.write_text(copy)
            written.append(target)
            defined.update(re.findall(r"^module\s+(\w+)", copy, flags=re.M))

    # Give physical-only cells without a model an empty one
    physical = sorted(cell for cell in cell_types
                      if "_ASAP7_75t_" in cell and cell not in defined
                      and re.match(r"(DECAP|FILLER|TAPCELL)", cell))
    if physical:
        target = folder / "physical_cells.v"
        target.write_text("".join(f"module {cell};\nendmodule\n" for cell in physical))
        written.append(target)
        defined.update(physical)
    unknown = sorted(cell for cell in cell_types if "_ASAP7_75t_" in cell and cell not in defined)
    if unknown:
        fail(f"no cell model for {', '.join(unknown)}")
    return written


def macro_models(cell_types):
    """Find a model for every cell that is not a standard cell."""
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog"
    models = []
    for cell in sorted(cell_types):
        if "_ASAP7_75t_" in cell:
            continue
        candidates = [ROOT / "sim" / f"{cell}.v", ROOT / "views" / f"{cell}.v",
                      platform / f"{cell}.v", platform / f"{cell}.sv"]
        found = next((path for path in candidates if path.is_file()), None)
        if found is None:
            fail(f"no model for {cell}")
        if cell == "droop_sensor":
            models.append(ROOT / "tb" / "droop_sensor_env.sv")
        models.append(found)
        print(f"scan test: model of {cell}: {found}", flush=True)
    return models


def write_chain_package(chains, path):
    """Give the testbench each chain's length and output polarity."""
    lengths = [len(chains[chain]) for chain in sorted(chains)]
    inverted = []
    for chain in sorted(chains):
        last_parity = chains[chain][-1][3]
        inverted.append(1 - last_parity)
        if inverted[-1] != len(chains[chain]) % 2:
            fail(f"chain {chain}: parity of the last flop does not match its length")
    path.write_text(
        "`timescale 1ns/10ps\n"
        "package scan_chain_info;\n"
        f"  localparam int CHAINS = {len(lengths)};\n"
        f"  localparam int MAX_LENGTH = {max(lengths)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n"
        "endpackage\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", help="placed or routed netlist of the block")
    parser.add_argument("chain_file", help="chain order written by scripts/scan_stitch.tcl")
    parser.add_argument("--build", default=str(ROOT / "build" / "dft" / "scan_shift"))
    parser.add_argument("--top", default="csi_engine", help="module of the netlist, which the bench instantiates")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="simulator command; takes -f LIST --top TOP (default: $SIMULATOR)")
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist)
    chain_file = Path(arguments.chain_file)
    build = Path(arguments.build).resolve()
    for path in (netlist, chain_file):
        if not path.is_file():
            fail(f"{path} not found")
    if not arguments.simulator:
        fail("no simulator given (--simulator or SIMULATOR, see tools/README.rst)")

    # Check the chain file
    print(f"scan test: chains from {chain_file}", flush=True)
    chains = scan_balance.read_chains(chain_file)
    problems = scan_balance.check(chains, 16, 1.10)
    if problems:
        fail("; ".join(problems))

    # Check that every chained flop is in the netlist
    print(f"scan test: netlist {netlist}", flush=True)
    module, cells = netlist_cells(netlist)
    if module != arguments.top:
        fail(f"netlist module is {module}, not {arguments.top}")
    missing = [flop[1] for flop_list in chains.values() for flop in flop_list if flop[1] not in cells]
    if missing:
        fail(f"{len(missing)} chained flops are not in the netlist, first {missing[0]}")
    # Count spare flops apart, since they are on no chain
    scan_cells = sum(1 for name, cell in cells.items() if cell.startswith("SDFH") and not name.startswith("spare_"))
    spare_flops = sum(1 for name, cell in cells.items() if cell.startswith("SDFH") and name.startswith("spare_"))
    chained = sum(len(flop_list) for flop_list in chains.values())
    print(f"scan test: {len(cells)} cells, {scan_cells} scan flops, {chained} chained, {spare_flops} spare flops",
          flush=True)
    if scan_cells != chained:
        fail(f"{scan_cells - chained} scan flops are not on a chain")

    # Collect the sources
    build.mkdir(parents=True, exist_ok=True)
    package = build / "scan_chain_info.sv"
    write_chain_package(chains, package)
    cell_types = set(cells.values())
    sources = [package]
    sources += write_models(cell_types, build / "models")
    sources += macro_models(cell_types)
    bench = Path(__file__).resolve().parent / "scan_shift_tb.sv"
    if arguments.top != "csi_engine":
        text = bench.read_text()
        if text.count("  csi_engine dut (") != 1:
            fail(f"{bench} does not instantiate csi_engine exactly once")
        bench = build / "scan_shift_tb.sv"
        bench.write_text(text.replace("  csi_engine dut (", f"  {arguments.top} dut ("))
    sources += [netlist.resolve(), bench]
    file_list = build / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))

    # Run the simulation
    command = shlex.split(arguments.simulator) + ["-f", str(file_list), "--top", "scan_shift_tb"]
    print(f"scan test: {' '.join(command)}", flush=True)
    log_path = build / "scan_shift.log"
    passed = False
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=build, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            fail(f"simulator did not start: {error}")
        for line in process.stdout:
            sys.stdout.write(line)
            log.write(line)
            if line.startswith("scan shift: PASS"):
                passed = True
        status = process.wait()
    print(f"scan test: log in {log_path}", flush=True)
    if status != 0 or not passed:
        fail(f"simulation ended with status {status}" + ("" if passed else " and no PASS line"))
    print("scan test: PASS", flush=True)


if __name__ == "__main__":
    main()
