#!/usr/bin/env python3
"""Patched copy of the released design for an ECO."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

# Folders and files of the released design that a patch may change
RELEASED = ["rtl", "tb", "tests/cases", "sim", "views", "model", "design.json"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="folder of the copy, under build/")
    parser.add_argument("patches", type=Path, nargs="+", help="patches for patch -p1, applied in order")
    arguments = parser.parse_args()
    root = Path.cwd()
    out = arguments.out

    # Copy the released design
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in RELEASED:
        source = root / name
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        else:
            shutil.copy2(source, target)
    print(f"eco copy: {len(RELEASED)} items copied to {out}")

    # Apply the patches
    for patch in arguments.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s", "-d", str(out),
                                 "-i", str(root / patch)], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco copy: {patch} does not apply\n{result.stdout}{result.stderr}")
        print(f"eco copy: applied {patch}")

    # Write the copy's cases with its own generator
    generator = out / "model" / "gen_cases.py"
    subprocess.run([sys.executable, str(generator), "--output", str(out / "tests" / "cases")], check=True)
    print("eco copy: cases generated")

    # Point the copy's design description and bench at the copy, since sign-off reads paths from the root
    prefix = out.as_posix().rstrip("/") + "/"
    description_path = out / "design.json"
    description = json.loads(description_path.read_text())
    description["files"] = [prefix + name for name in description["files"]]
    description["inc"] = [prefix + name for name in description["inc"]]
    bench = description["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench["inc"]]
    bench["data"] = [prefix + name for name in bench["data"]]
    description["spec"] = "doc/specification.rst"
    description["model"] = prefix + description["model"]
    description_path.write_text(json.dumps(description, indent=1) + "\n")

    bench_file = out / "tb" / "csi_engine_tb.sv"
    text = bench_file.read_text()
    if text.count('"tests/cases/"') != 1:
        sys.exit("eco copy: the bench's case folder was not found exactly once")
    bench_file.write_text(text.replace('"tests/cases/"', f'"{prefix}tests/cases/"'))
    print(f"eco copy: {description_path} and the bench point at {prefix}")


if __name__ == "__main__":
    main()
