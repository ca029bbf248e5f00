# Drop-in check on moved copies

import os
import re
import shutil
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_abstract.py"
TRACK = Decimal("0.048")


def reference(variable):
    """The reference file named by an environment variable; the test fails (never skips) without it."""
    path = os.environ.get(variable)
    if not path:
        example = {"ABSTRACT_REF_LEF": "build/csi_engine_x4/views/csi_engine_x4.lef",
                   "ABSTRACT_REF_DEF": "build/csi_engine_x4/6_final.def"}[variable]
        pytest.fail(f"{variable} is not set: give the reference abstract's file, e.g. {variable}={example}")
    if not Path(path).is_file():
        pytest.fail(f"{variable}={path}: no such file")
    return Path(path)


def check(ref_lef, cand_lef, ref_def=None, cand_def=None):
    command = [sys.executable, str(SCRIPT), "--reference", str(ref_lef), "--candidate", str(cand_lef)]
    if ref_def:
        command += ["--reference-def", str(ref_def), "--candidate-def", str(cand_def)]
    run = subprocess.run(command, capture_output=True, text=True)
    print(run.stdout, run.stderr)
    return run.returncode, run.stdout.splitlines()


def move_first_rect(text, use):
    """The LEF text with the first RECT of the first pin of this USE moved by one track in x; and that pin's name."""
    lines = text.splitlines(keepends=True)
    pin = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, found = words[1], False
        elif words[:2] == ["USE", use] and pin:
            found = True
        elif words[:1] == ["RECT"] and pin and found:
            x1, y1, x2, y2 = words[1:5]
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {Decimal(x1) + TRACK} {y1} {Decimal(x2) + TRACK} {y2} ;\n"
            assert lines[index] != line
            return "".join(lines), pin
    pytest.fail(f"no RECT in a pin with USE {use} in the reference LEF")


def test_unchanged_copy_passes(tmp_path):
    lef, design = reference("ABSTRACT_REF_LEF"), reference("ABSTRACT_REF_DEF")
    shutil.copyfile(lef, tmp_path / "copy.lef")
    shutil.copyfile(design, tmp_path / "copy.def")
    status, lines = check(lef, tmp_path / "copy.lef", design, tmp_path / "copy.def")
    assert status == 0 and lines[-1].startswith("abstract check: PASS:"), lines[-3:]


def test_moved_signal_pin_fails(tmp_path):
    lef = reference("ABSTRACT_REF_LEF")
    text, pin = move_first_rect(lef.read_text(), "SIGNAL")
    (tmp_path / "pin_moved.lef").write_text(text)
    status, lines = check(lef, tmp_path / "pin_moved.lef")
    assert status == 1 and lines[-1] == "abstract check: FAIL: 1 difference", lines[-3:]
    assert any(line.startswith(f"abstract check: difference: pin {pin}: ") for line in lines), lines[-3:]


def test_moved_supply_pin_shape_fails(tmp_path):
    lef = reference("ABSTRACT_REF_LEF")
    text, pin = move_first_rect(lef.read_text(), "POWER")
    (tmp_path / "supply_moved.lef").write_text(text)
    status, lines = check(lef, tmp_path / "supply_moved.lef")
    assert status == 1 and lines[-1] == "abstract check: FAIL: 1 difference", lines[-3:]
    assert any(line.startswith(f"abstract check: difference: pin {pin}: ") for line in lines), lines[-3:]


def test_moved_m9_strap_fails(tmp_path):
    lef, design = reference("ABSTRACT_REF_LEF"), reference("ABSTRACT_REF_DEF")
    wire = re.compile(r"^(\s*(?:NEW|\+ ROUTED) M9 \d+ .*?)\( (\d+) (\d+) \) \( (\d+) (\d+) \)\s*$")
    units, net, moved = None, None, None
    with open(design) as source, open(tmp_path / "strap_moved.def", "w") as copy:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = Decimal(words[3])
            if words[:1] == ["-"]:
                net = words[1]
            match = None if moved or units is None else wire.match(line)
            if match:
                step = int(TRACK * units)
                head, x1, y1, x2, y2 = match.groups()
                line = f"{head}( {int(x1) + step} {y1} ) ( {int(x2) + step} {y2} )\n"
                moved = net
            copy.write(line)
    if not moved:
        pytest.fail(f"no two-point M9 wire in the SPECIALNETS of {design}")
    status, lines = check(lef, lef, design, tmp_path / "strap_moved.def")
    assert status == 1 and lines[-1] == "abstract check: FAIL: 1 difference", lines[-3:]
    assert any(line.startswith(f"abstract check: difference: DEF M9 net {moved}: ") for line in lines), lines[-3:]
