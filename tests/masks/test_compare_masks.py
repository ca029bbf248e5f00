# Mask comparison on moved copies

import importlib.util
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "compare_masks.py"
TOP = "csi_engine_x4"
ALLOWED = "M2,M3,M4,M5,V1,V2,V3,V4"
SHIFT_UM = 0.5


def layout_file():
    """The GDS named by MASKS_GDS; the test fails (never skips) without it."""
    path = os.environ.get("MASKS_GDS")
    if not path:
        pytest.fail("MASKS_GDS is not set: give a merged layout, e.g. MASKS_GDS=build/csi_engine_x4_lp/6_final.gds")
    if not Path(path).is_file():
        pytest.fail(f"MASKS_GDS={path}: no such file")
    return Path(path)


def kit_layer(name):
    """The kit's (layer, datatype) for a layer name, read the way the script reads it."""
    spec = importlib.util.spec_from_file_location("compare_masks", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    numbers = [key for key, value in module.layer_names(platform).items() if value == name]
    assert len(numbers) == 1, f"{name} is not one layer of the kit: {numbers}"
    return numbers[0]


def moved_copy(source, target, name):
    """A copy of the layout with the top cell's first shape on this layer moved north by SHIFT_UM."""
    layout = db.Layout()
    layout.read(str(source))
    top = layout.cell(TOP)
    index = layout.find_layer(*kit_layer(name))
    assert index is not None, f"{source} has no {name} layer"
    shapes = top.shapes(index)
    shape = next((shape for shape in shapes.each() if not shape.is_text()), None)
    assert shape is not None, f"{TOP} has no {name} shape of its own"
    print(f"moving {name} {shape} by {SHIFT_UM} um", flush=True)
    shapes.transform(shape, db.DTrans(db.DVector(0.0, SHIFT_UM)))
    layout.write(str(target))
    return target


def compare(base, eco, report):
    python = os.environ.get("PYTHON_EXE", sys.executable)
    command = [python, str(SCRIPT), "--base", str(base), "--eco", str(eco), "--top", TOP,
               "--allowed", ALLOWED, "--report", str(report)]
    run = subprocess.run(command, capture_output=True, text=True)
    print(run.stdout, run.stderr)
    lines = run.stdout.splitlines()
    return run.returncode, lines


def changed_layers(lines):
    found = [line for line in lines if line.startswith("changed layers: ")]
    assert found, lines[-3:]
    return found[-1].split(": ", 1)[1].split()


def test_same_file_passes(tmp_path):
    gds = layout_file()
    status, lines = compare(gds, gds, tmp_path / "same.txt")
    assert status == 0 and lines[-1] == "mask compare: PASS: no layer changed", lines[-3:]
    assert changed_layers(lines) == ["none"]
    assert (tmp_path / "same.txt").read_text().splitlines()[-1] == lines[-1]


def test_moved_m2_shape_passes(tmp_path):
    gds = layout_file()
    copy = moved_copy(gds, tmp_path / "m2_moved.gds", "M2")
    status, lines = compare(gds, copy, tmp_path / "m2.txt")
    assert status == 0 and lines[-1] == "mask compare: PASS: 1 changed layer, all allowed", lines[-3:]
    assert changed_layers(lines) == ["M2"]


def test_moved_m6_shape_fails(tmp_path):
    gds = layout_file()
    copy = moved_copy(gds, tmp_path / "m6_moved.gds", "M6")
    status, lines = compare(gds, copy, tmp_path / "m6.txt")
    assert status == 1, lines[-3:]
    assert lines[-1] == "mask compare: FAIL: 1 changed layer outside the allowed ones: M6", lines[-3:]
    assert changed_layers(lines) == ["M6"]


def test_missing_and_unreadable_files_fail(tmp_path):
    gds = layout_file()
    status, lines = compare(gds, tmp_path / "absent.gds", tmp_path / "absent.txt")
    assert status == 1 and lines[-1].startswith("mask compare: FAIL: ECO layout ") and "missing" in lines[-1]
    (tmp_path / "garbage.gds").write_bytes(b"not a layout\n" * 64)
    status, lines = compare(tmp_path / "garbage.gds", gds, tmp_path / "garbage.txt")
    assert status == 1 and lines[-1].startswith("mask compare: FAIL: base layout ") and "unreadable" in lines[-1]
