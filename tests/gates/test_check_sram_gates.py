# SRAM clock gate check on broken copies

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_sram_gates.py"


def design(variable, example):
    """The DEF named by an environment variable; the test fails (never skips) without it."""
    path = os.environ.get(variable)
    if not path:
        pytest.fail(f"{variable} is not set: give a DEF, e.g. {variable}={example}")
    if not Path(path).is_file():
        pytest.fail(f"{variable}={path}: no such file")
    return Path(path).read_text()


def gated():
    return design("SRAM_GATES_DEF", "build/csi_engine_x4_lp/3_place.def")


def check(tmp_path, text):
    path = tmp_path / "copy.def"
    path.write_text(text)
    run = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)
    print(run.stdout, run.stderr)
    return run.returncode, run.stdout


def net_statements(text):
    """Start and end offsets of each net statement in the NETS section, by net name."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    statements = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", text[start:end], re.S):
        statements[match.group(1)] = (start + match.start(), start + match.end(), match.group(0))
    return statements


def sram_clock_nets(text):
    """Nets that join an SRAM's clk pin, in file order."""
    return [(name, body) for name, (_, _, body) in net_statements(text).items()
            if re.search(r"\(\s*\S*u_macro\s+clk\s*\)", body)]


def test_gated_design_passes(tmp_path):
    status, output = check(tmp_path, gated())
    assert status == 0 and "PASS: 32 SRAMs" in output


def test_sram_moved_to_a_shared_gate_fails(tmp_path):
    text = gated()
    (first, first_body), (second, second_body) = sram_clock_nets(text)[:2]
    sram = re.search(r"\(\s*(\S*u_macro)\s+clk\s*\)", second_body).group(0)
    text = text.replace(second_body, second_body.replace(sram, ""), 1)
    text = text.replace(first_body, first_body.replace("(", sram + " (", 1), 1)
    status, output = check(tmp_path, text)
    assert status == 1 and "not one gate alone" in output


def test_sram_on_an_ungated_buffer_fails(tmp_path):
    text = gated()
    name, body = sram_clock_nets(text)[0]
    gate_pin = re.search(r"\(\s*\S+\s+GCLK\s*\)", body).group(0)
    text = text.replace(body, body.replace(gate_pin, "( clock_macro_1 Y )"), 1)
    status, output = check(tmp_path, text)
    assert status == 1 and "FAIL" in output


def test_tied_enable_fails(tmp_path):
    text = gated()
    name, body = sram_clock_nets(text)[0]
    gate = re.search(r"\(\s*(\S+)\s+GCLK\s*\)", body).group(1)
    for net, (_, _, statement) in net_statements(text).items():
        if re.search(r"\(\s*" + re.escape(gate) + r"\s+ENA\s*\)", statement):
            break
    else:
        pytest.fail(f"no enable net of {gate}")
    tie = re.search(r"\n\s*- (\S+) (TIEHIx1_ASAP7_75t_\w+)", text)
    if tie is None:
        pytest.fail("the DEF has no TIEHI cell to tie an enable with")
    text = text.replace(statement, statement.replace("(", f"( {tie.group(1)} H ) (", 1), 1)
    status, output = check(tmp_path, text)
    assert status == 1 and "enable tied" in output


def test_derivative_without_gates_fails(tmp_path):
    text = design("SRAM_GATES_UNGATED_DEF", "build/csi_engine_x4/6_final.def")
    status, output = check(tmp_path, text)
    assert status == 1 and "FAIL: 32 of 32 SRAMs" in output
