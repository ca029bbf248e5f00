#!/usr/bin/env python3
"""Workload power of a sign-off run by part, from the power check's per-instance table (instances.tsv)."""

import argparse
import csv
import re
import sys

PARTS = [
    ("spares", lambda name, cell: name.startswith("spare_")),
    ("SRAMs and sensor", lambda name, cell: cell.startswith("fakeram") or cell == "droop_sensor"),
    ("registers", lambda name, cell: re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell) is not None),
    ("clock tree and gates", lambda name, cell: cell.startswith("ICG") or re.match(r"(clkbuf|clkload|clknet|cts)", name) is not None),
    ("combinational", lambda name, cell: True),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="build/signoff/LEVEL/power/instances.tsv")
    arguments = parser.parse_args()
    totals = {part: 0.0 for part, _ in PARTS}
    leakage = 0.0
    count = 0
    with open(arguments.table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "leakage_w", "total_w"} <= set(reader.fieldnames):
            sys.exit(f"power parts: {arguments.table} lacks the columns instance, cell, leakage_w and total_w")
        for row in reader:
            try:
                total, leak = float(row["total_w"]), float(row["leakage_w"])
            except ValueError:
                sys.exit(f"power parts: unparsed power of {row['instance']}")
            part = next(part for part, test in PARTS if test(row["instance"], row["cell"]))
            totals[part] += total
            leakage += leak
            count += 1
    if not count:
        sys.exit(f"power parts: {arguments.table} holds no instance")
    for part, _ in PARTS:
        print(f"{part:<22} {totals[part] * 1e3:8.2f} mW")
    print(f"{'all':<22} {sum(totals.values()) * 1e3:8.2f} mW over {count} instances, leakage {leakage * 1e3:.2f} mW")


if __name__ == "__main__":
    main()
