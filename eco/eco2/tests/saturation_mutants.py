#!/usr/bin/env python3
"""Saturation mutants of ECO 2's report counters"""

import argparse
import glob
import json
import os
import queue
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
SIMULATE = os.environ.get("SIMULATE", "tools/simulate.sh")
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog")
KIT_MODELS = ["fakeram_256x64", "fakeram_32x46", "fakeram7_256x32"]
CELL_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101", "asap7sc7p5t_AO_RVT_TT_201020", "asap7sc7p5t_INVBUF_RVT_TT_201020"]
MAX_JOBS = 4

# The case that reads STATUS3 before, at and after saturation
CASE = "report_counts"

# Lines of the counter block that the mutants change
SOURCE = "csi_sched.sv"
BLOCK_TITLE = "// Count reports sent, saturating at 255"
SENT_GUARD = "if (reports_sent != 8'hff) begin"
OMIT_GUARD = "if (omitted[sent_in_report] & (reports_omitted != 8'hff)) begin"
SENT_RESET = "reports_sent <= 8'd0;"
OMIT_RESET = "reports_omitted <= 8'd0;"
SENT_STEP = "reports_sent <= reports_sent + 8'd1;"
OMIT_STEP = "reports_omitted <= reports_omitted + 8'd1;"

FAIL_LINE = re.compile(r"^BENCH FAIL: (?:(\d+) errors|(watchdog)) in ")
ERROR_LINE = re.compile(r"^cycle \d+: ERROR (.+)$")
STEP_LINE = re.compile(r"^cycle \d+: step (.+)$")


def mutants():
    """Name, original text and replacement of every mutant"""
    found = [
        ("sent_full_inverted", SENT_GUARD, "if (reports_sent == 8'hff) begin"),
        ("sent_full_1", SENT_GUARD, "if (1'b1) begin"),
        ("sent_full_0", SENT_GUARD, "if (1'b0) begin"),
        ("omit_full_inverted", OMIT_GUARD, "if (omitted[sent_in_report] & (reports_omitted == 8'hff)) begin"),
        ("omit_full_1", OMIT_GUARD, "if (omitted[sent_in_report] & 1'b1) begin"),
        ("omit_full_0", OMIT_GUARD, "if (omitted[sent_in_report] & 1'b0) begin"),
        ("omit_flag_inverted", OMIT_GUARD, "if (!omitted[sent_in_report] & (reports_omitted != 8'hff)) begin"),
        ("omit_flag_1", OMIT_GUARD, "if (1'b1 & (reports_omitted != 8'hff)) begin"),
        ("omit_flag_0", OMIT_GUARD, "if (1'b0 & (reports_omitted != 8'hff)) begin"),
        ("omit_and_inverted", OMIT_GUARD, "if (!(omitted[sent_in_report] & (reports_omitted != 8'hff))) begin"),
        ("omit_and_1", OMIT_GUARD, "if (1'b1) begin"),
        ("omit_and_0", OMIT_GUARD, "if (1'b0) begin"),
        ("omit_and_or", OMIT_GUARD, "if (omitted[sent_in_report] | (reports_omitted != 8'hff)) begin"),
    ]
    for bit in range(8):
        limit = f"8'h{0xFF ^ (1 << bit):02x}"
        found.append((f"sent_limit_bit{bit}", SENT_GUARD, SENT_GUARD.replace("8'hff", limit)))
        found.append((f"omit_limit_bit{bit}", OMIT_GUARD, OMIT_GUARD.replace("8'hff", limit)))
    found += [
        ("sent_reset_lost", SENT_RESET, ""),
        ("omit_reset_lost", OMIT_RESET, ""),
        ("sent_reset_ff", SENT_RESET, "reports_sent <= 8'hff;"),
        ("omit_reset_ff", OMIT_RESET, "reports_omitted <= 8'hff;"),
    ]

    # A step of 3 reaches 255 exactly, so only the counts below the limit can catch it
    for step in (2, 3):
        found.append((f"sent_step_{step}", SENT_STEP, SENT_STEP.replace("8'd1", f"8'd{step}")))
        found.append((f"omit_step_{step}", OMIT_STEP, OMIT_STEP.replace("8'd1", f"8'd{step}")))
    return found


def say(message):
    print(f"saturation mutants: {message}", flush=True)


def counter_block(text):
    """Start and end of the counter block in the scheduler's source"""
    start = text.find(BLOCK_TITLE)
    if start < 0 or text.count(BLOCK_TITLE) != 1:
        raise RuntimeError(f"'{BLOCK_TITLE}' is in {SOURCE} {text.count(BLOCK_TITLE)} times, not once")
    end = text.find("\n\n", start)
    if end < 0:
        raise RuntimeError(f"the counter block of {SOURCE} has no end")
    return start, end


def correct_models(folder):
    """Copies of the kit's SRAM models, which OR a write into the old word"""
    os.makedirs(folder, exist_ok=True)
    paths = []
    for model in KIT_MODELS:
        text = open(os.path.join(KIT, f"{model}.v")).read().replace("(wd_in) | (mem[addr_in])", "wd_in")
        if "mem[addr_in] <= wd_in;" not in text:
            raise RuntimeError(f"could not correct the write of {model}")
        path = os.path.join(folder, f"{model}.v")
        with open(path, "w") as out:
            out.write(text)
        paths.append(path)
    return paths


def write_file_list(design, folder, models):
    """File list of the bench on one design, with the models that it needs"""
    absent = [path for path in design["files"] + design["bench"]["files"] if not os.path.isfile(path)]
    if absent:
        raise RuntimeError(f"missing {' '.join(absent)}")
    lines = list(design["files"]) + sorted(glob.glob("sim/*.v")) + ["views/droop_sensor.v"] + models
    lines += [f"-v {KIT}/stdcell/{model}.v" for model in CELL_MODELS]
    lines += design["bench"]["files"]
    path = os.path.join(folder, "bench.f")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


def make_mutant(design, source_path, work, name, old, new, models):
    folder = os.path.join(work, "mutants", name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(os.path.join(folder, "rtl"))

    # Change the one line inside the counter block, and refuse text that is absent or found twice
    text = open(source_path).read()
    start, end = counter_block(text)
    block = text[start:end]
    if block.count(old) != 1:
        raise RuntimeError(f"'{old}' is in the counter block {block.count(old)} times, not once")
    mutated = os.path.join(folder, "rtl", SOURCE)
    with open(mutated, "w") as out:
        out.write(text[:start] + block.replace(old, new) + text[end:])

    mutant_design = dict(design)
    mutant_design["files"] = [mutated if path == source_path else path for path in design["files"]]
    with open(os.path.join(folder, "design.json"), "w") as out:
        json.dump(mutant_design, out, indent=1)
    return write_file_list(mutant_design, folder, models), folder


def read_log(log, code):
    """Verdict of one run: pass, fail or error, with the errors and where the first one arose"""
    result = {"verdict": "error", "errors": 0, "step": "-", "first": ""}
    if code is None:
        return result
    lines = open(log, errors="replace").read().splitlines()
    passed = "BENCH PASS" in lines
    failures = [match for match in map(FAIL_LINE.match, lines) if match]
    if not any(line.startswith(f"test {CASE}, seed 1,") for line in lines):
        return dict(result, first=f"case {CASE} never started, simulator exit {code}")
    if passed == bool(failures) or len(failures) > 1:
        return dict(result, first=f"no single verdict in the log, simulator exit {code}")
    if passed:
        if code != 0 or not any(line.endswith(f"case {CASE} ends with 0 errors") for line in lines):
            return dict(result, first=f"a pass without a clean end of {CASE}, simulator exit {code}")
        return dict(result, verdict="pass")

    # Take the first error and the step that it fell in
    step = "start"
    for line in lines:
        match = STEP_LINE.match(line)
        if match:
            step = match.group(1)
        match = ERROR_LINE.match(line)
        if match:
            result.update(step=step, first=match.group(1))
            break
    count = failures[0].group(1)
    return dict(result, verdict="fail", errors=int(count) if count else "watchdog")


def simulate(top, file_list, folder, plusargs, timeout):
    log = os.path.join(folder, "sim.log")
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            process = subprocess.Popen([SIMULATE, top, file_list, "1"] + plusargs, stdout=out,
                                       stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as problem:
            return {"verdict": "error", "errors": 0, "step": "-", "first": f"cannot start: {problem}",
                    "seconds": 0.0}

        # End the simulator's own process group when it runs past the time-out
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    result = read_log(log, code)
    if code is None:
        result["first"] = f"time-out after {timeout:.0f} s"
    result["seconds"] = time.monotonic() - start
    result["log"] = log
    return result


def simulate_pinned(cpus, *arguments):
    """One run on a CPU of its own, taken from the pool and handed back after"""
    cpu = cpus.get()
    try:
        os.sched_setaffinity(0, {cpu})
        return simulate(*arguments)
    finally:
        cpus.put(cpu)


def print_table(rows, path):
    header = ["mutant", "result", "errors", "seconds", "first failing step", "first error"]
    table = [header] + [[name, outcome, str(result["errors"]), f"{result['seconds']:.1f}", result["step"],
                         result["first"][:72]] for name, outcome, result in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header) - 1)]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1] for row in table]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print("  " + line.rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="build/csi_engine_x4_lp_eco2/src/design.json")
    parser.add_argument("--work", default="build/csi_engine_x4_lp_eco2/saturation_mutants")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, choices=range(1, MAX_JOBS + 1))
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds for one run")
    parser.add_argument("--only", action="append", default=[], help="mutant to run, by name; all when absent")
    options = parser.parse_args()
    os.chdir(ROOT)
    started = time.monotonic()
    if not os.access(SIMULATE, os.X_OK):
        say(f"FAIL: simulator hook {SIMULATE} is missing or not executable")
        return 1
    unknown = set(options.only) - {entry[0] for entry in mutants()}
    if unknown:
        say(f"FAIL: no mutant named {' '.join(sorted(unknown))}")
        return 1
    selected = [entry for entry in mutants() if not options.only or entry[0] in options.only]

    # Check that the design holds the scheduler and the case
    try:
        design = json.load(open(options.design))
        sources = [path for path in design["files"] if os.path.basename(path) == SOURCE]
        if len(sources) != 1:
            raise RuntimeError(f"{len(sources)} files named {SOURCE} in the design, not one")
        counter_block(open(sources[0]).read())
        if not any(CASE in re.findall(r"\+(?:test|next)=(\S+)", run) for run in design["bench"]["plusargs"]):
            raise RuntimeError(f"no run of the design's bench names the case {CASE}")
        cases = [folder for folder in design["bench"]["data"] if os.path.isfile(f"{folder}/{CASE}/script.hex")]
        if not cases:
            raise RuntimeError(f"no case {CASE} in {' '.join(design['bench']['data'])}")
        period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
        models = correct_models(os.path.join(options.work, "models"))
    except (OSError, KeyError, StopIteration, ValueError, RuntimeError) as problem:
        say(f"FAIL: cannot use {options.design}: {problem!r}")
        return 1
    top = design["bench"]["top"]
    plusargs = [f"+test={CASE}", f"+period_ns={period}"]

    # Pin every run to one CPU, because the simulator otherwise starts a thread for each CPU of the machine.
    # A child takes the mask of the thread that starts it, so the test holds to --jobs threads.
    cpus = queue.Queue()
    for cpu in sorted(os.sched_getaffinity(0))[:options.jobs]:
        cpus.put(cpu)
    jobs = cpus.qsize()
    pool = ThreadPoolExecutor(jobs)

    # Run the design as it is, which must pass
    say(f"design as it is, from {options.design}, with {' '.join(plusargs)}")
    folder = os.path.join(options.work, "mutants", "none")
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    try:
        file_list = write_file_list(design, folder, models)
    except RuntimeError as problem:
        say(f"FAIL: none: cannot list the design: {problem}")
        return 1
    baseline = pool.submit(simulate_pinned, cpus, top, file_list, folder, plusargs, options.timeout).result()
    if baseline["verdict"] == "fail":
        say(f"FAIL: none: the bench fails the design as it is, {baseline['errors']} errors, the first in step "
            f"'{baseline['step']}': {baseline['first']} (log in {baseline['log']})")
    elif baseline["verdict"] == "error":
        say(f"FAIL: none: cannot run: {baseline['first']} (log in {baseline.get('log', '-')})")
    if baseline["verdict"] != "pass":
        say("a mutant counts as killed only by a bench that passes the design as it is")
        pool.shutdown()
        return 1
    say(f"none: passed in {baseline['seconds']:.1f} s")

    # Make every mutant, then run them in parallel
    runs = {}
    outcomes = {}
    for name, old, new in selected:
        try:
            runs[name] = make_mutant(design, sources[0], options.work, name, old, new, models)
        except (OSError, RuntimeError) as problem:
            outcomes[name] = {"verdict": "error", "errors": 0, "step": "-", "first": f"cannot make: {problem}",
                              "seconds": 0.0}
            say(f"{name}: cannot make: {problem}")
    say(f"{len(runs)} mutants of {sources[0]} made, running {min(jobs, len(runs))} at a time")
    with pool:
        futures = {pool.submit(simulate_pinned, cpus, top, file_list, folder, plusargs, options.timeout): name
                   for name, (file_list, folder) in runs.items()}
        for future in as_completed(futures):
            name = futures[future]
            result = outcomes[name] = future.result()
            if result["verdict"] == "fail":
                caught = "the watchdog" if result["errors"] == "watchdog" else f"{result['errors']} errors"
                say(f"{name}: killed in {result['seconds']:.1f} s by {caught}, the first in step '{result['step']}'")
            elif result["verdict"] == "pass":
                say(f"{name}: SURVIVED in {result['seconds']:.1f} s (log in {result['log']})")
            else:
                say(f"{name}: cannot run: {result['first']} (log in {result.get('log', '-')})")

    # Tabulate in the order of the list
    words = {"fail": "killed", "pass": "SURVIVED", "error": "ERROR"}
    rows = [(name, words[outcomes[name]["verdict"]], outcomes[name]) for name, _, _ in selected]
    say("results")
    print_table(rows, os.path.join(options.work, "results.txt"))
    tally = {word: sum(1 for _, outcome, _ in rows if outcome == word) for word in words.values()}
    say(f"{tally['killed']} killed, {tally['SURVIVED']} survived, {tally['ERROR']} could not run, of {len(rows)}, "
        f"in {time.monotonic() - started:.0f} s")
    if tally["SURVIVED"] or tally["ERROR"]:
        say("FAIL")
        return 1
    say("PASS: the bench fails every mutant of the saturation logic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
