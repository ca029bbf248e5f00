#!/usr/bin/env python3
"""Static drop of a sign-off run, column by column."""

import argparse
import csv
import re
import sys
from pathlib import Path

SUPPLY_V = 0.7
GROUPS = [("snapshot banks", r"u_snap_store\.g_bank\[\d+\]\.u_bank\.u_macro$"),
          ("codebook SRAMs", r"u_codebook_\w+\.u_macro$"),
          ("sum SRAMs", r"u_sum\.u_macro$"), ("scheduler SRAMs", r"u_csi_sched\.u_\w+_ram\.u_macro$"),
          ("report buffers", r"u_rpt_format\.u_buffer_\w+\.u_macro$"), ("sensor", r"u_droop_if\.u_sensor$")]


def read_rail(path, ground):
    """Drop in mV at every node of one rail, with its instance and place."""
    nodes = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            volts = float(row["Voltage"])
            drop = volts if ground else SUPPLY_V - volts
            nodes.append((float(row["X location"]), float(row["Y location"]), drop * 1000.0, row["Instance"]))
    if not nodes:
        raise SystemExit(f"IR columns: FAIL: no node in {path}")
    return nodes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_folder", type=Path, help="the ir folder of a sign-off run")
    parser.add_argument("--width", type=float, default=244.512, help="die width in um")
    parser.add_argument("--columns", type=int, default=12)
    arguments = parser.parse_args()
    step = arguments.width / arguments.columns
    for rail, ground in (("VDD", False), ("VSS", True)):
        path = arguments.ir_folder / f"{rail}.voltage.csv"
        if not path.is_file():
            print(f"IR columns: FAIL: no {path}")
            return 1
        nodes = read_rail(path, ground)
        print(f"== {rail}: worst drop in each column of {step:.1f} um, of {SUPPLY_V * 1000:.0f} mV")
        print(f"{'column_um':>16} {'drop_mV':>8} {'drop_pct':>8}  worst instance")
        for column in range(arguments.columns):
            inside = [node for node in nodes if column * step <= node[0] < (column + 1) * step]
            if not inside:
                print(f"IR columns: FAIL: no node in column {column}")
                return 1
            x, y, drop, instance = max(inside, key=lambda node: node[2])
            print(f"{column * step:7.1f}-{(column + 1) * step:7.1f} {drop:8.2f} {100 * drop / (SUPPLY_V * 1000):8.2f}"
                  f"  {instance} at ({x:.1f}, {y:.1f})")
        print(f"== {rail}: worst drop at each group of macros")
        for label, pattern in GROUPS:
            inside = [node for node in nodes if re.search(pattern, node[3].replace("\\", ""))]
            if not inside:
                print(f"IR columns: FAIL: no node of the {label}")
                return 1
            x, y, drop, instance = max(inside, key=lambda node: node[2])
            print(f"{label:>16} {drop:8.2f} {100 * drop / (SUPPLY_V * 1000):8.2f}  {instance} at ({x:.1f}, {y:.1f})")
        worst = max(nodes, key=lambda node: node[2])
        print(f"{rail}: worst {worst[2]:.2f} mV ({100 * worst[2] / (SUPPLY_V * 1000):.2f}%) at {worst[3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
