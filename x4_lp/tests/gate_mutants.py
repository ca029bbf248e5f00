#!/usr/bin/env python3
"""Clock gate mutants of the low-power revision"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RUNNER = "x4_lp/tests/run_clock_gate_bench.sh"
SIMULATE = os.environ.get("SIMULATE", "tools/simulate.sh")

SRAM_WRAPPERS = ["sram_128x64", "sram_256x32", "sram_256x64", "sram_32x46", "sram_64x28"]
GATED_UNITS = ["mx_engine", "csi_reduce", "rpt_format"]

# Every check of the bench, in the order that names what caught a mutant
CHECKS = ["sram-enabled", "sram-idle", "gate-reset", "gate-scan", "gate-traffic", "gate-drained", "sram-unknown",
          "sram-coverage", "gate-coverage", "scenario", "stimulus"]

FAIL_LINE = re.compile(r"^CLOCK GATE FAIL (\S+) (.+?): ")


def mutants():
    """The enable mutants, then the test enables held at 0, which only the scan check can catch"""
    found = []
    for module in SRAM_WRAPPERS:
        for value in ("1", "0"):
            found.append((f"{module}_ce_{value}", module, "enable", "ce", value))
    for module in GATED_UNITS:
        for value in ("1", "0"):
            found.append((f"{module}_icg_{value}", module, "enable", "gate_enable", value))
    for module in GATED_UNITS:
        found.append((f"{module}_icg_scan_0", module, "test_enable", "scan_en", "0"))
    return found


def make_mutant(design, work, name, module, port, signal, value):
    folder = os.path.join(work, "mutants", name)
    sources = os.path.join(folder, "rtl")
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(sources)

    # Copy every source under its own name
    files = []
    target = None
    for path in design["files"]:
        copy = os.path.join(sources, os.path.basename(path))
        if os.path.exists(copy):
            raise RuntimeError(f"two design files named {os.path.basename(path)}")
        shutil.copyfile(path, copy)
        files.append(copy)
        if os.path.basename(path) == f"{module}.sv":
            target = copy
    if target is None:
        raise RuntimeError(f"no {module}.sv in the design's files")

    # Hold the one connection, and refuse a source where it is absent or found twice
    text = open(target).read()
    pattern = re.compile(rf"(\.{port}\s*\(){signal}(\))")
    if len(pattern.findall(text)) != 1:
        raise RuntimeError(f".{port} ({signal}) is in {target} {len(pattern.findall(text))} times, not once")
    if module in GATED_UNITS:
        start = text.find("clock_gate u_icg (")
        end = text.find(");", start)
        if start < 0 or not pattern.search(text, start, end):
            raise RuntimeError(f".{port} ({signal}) is not on clock_gate u_icg in {target}")
    with open(target, "w") as out:
        out.write(pattern.sub(rf"\g<1>1'b{value}\g<2>", text))

    mutant_design = dict(design)
    mutant_design["files"] = files
    path = os.path.join(folder, "design.json")
    with open(path, "w") as out:
        json.dump(mutant_design, out, indent=1)
    return path, folder


def read_verdict(log):
    """The failed checks of one log as 'check place', or None when the bench gave no verdict"""
    if not os.path.isfile(log):
        return None
    lines = open(log, errors="replace").read().splitlines()
    failed = {f"{match.group(1)} {match.group(2)}" for match in map(FAIL_LINE.match, lines) if match}
    if "CLOCK GATE PASS" not in lines and not failed:
        return None
    return failed


def run_bench(design_path, folder):
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, DESIGN=design_path, WORK=folder)
    start = time.time()
    with open(os.path.join(folder, "bench.out"), "w") as out:
        code = subprocess.call([RUNNER], stdout=out, stderr=subprocess.STDOUT, env=environment)
    seconds = time.time() - start

    # Read each run's verdict from its log
    summary = os.path.join(folder, "runs.txt")
    if not os.path.isfile(summary):
        return code, seconds, None
    runs = {}
    for line in open(summary):
        fields = line.split()
        if len(fields) != 3:
            return code, seconds, None
        runs[fields[0]] = read_verdict(fields[2])
    return code, seconds, runs


def describe(caught):
    """One phrase a check: where it failed and in how many runs"""
    phrases = []
    for check in sorted(caught, key=lambda kind: CHECKS.index(kind) if kind in CHECKS else len(CHECKS)):
        places = caught[check]
        runs = sorted({run for runs in places.values() for run in runs})
        where = next(iter(places)) if len(places) == 1 else f"{len(places)} places"
        phrases.append(f"{check} at {where} in {len(runs)} runs")
    return "; ".join(phrases)


def scenario_self_test(folder, seen):
    """Ask a workload run for resets that it never makes and scan windows that it never ends"""
    file_list = os.path.join(folder, "clock_gate.f")
    log = os.path.join(folder, "scenarios_absent.log")
    with open(log, "w") as out:
        code = subprocess.call([SIMULATE, "clock_gate_tb", file_list, "1", "+test=workload", "+expect_core_reset",
                                "+expect_ring_reset", "+scan_at=1000000", "+scan_quiet_cycles=1000000"],
                               stdout=out, stderr=subprocess.STDOUT)
    failed = read_verdict(log)
    wanted = {"scenario core-reset", "scenario ring-reset", "scenario scan-shift", "scenario scan-quiet"}
    if failed is None:
        print(f"gate mutants: scenario self-test: cannot run, simulator exit {code} (log in {log})")
        return False
    missing = wanted - failed
    if missing:
        print(f"gate mutants: scenario self-test: not failed: {', '.join(sorted(missing))} (log in {log})")
        return False
    seen.add("scenario")
    print("gate mutants: scenario self-test: a workload run asked for lone resets and scan windows "
          "that it never reaches fails all four scenario checks")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=os.environ.get("DESIGN", "build/csi_engine_x4_lp/src/design.json"))
    parser.add_argument("--work", default=os.environ.get("WORK", "build/csi_engine_x4_lp/gate_bench"))
    parser.add_argument("--only", action="append", default=[], help="mutant to run, by name; all when absent")
    options = parser.parse_args()
    os.chdir(ROOT)
    if not os.access(RUNNER, os.X_OK) or not os.access(SIMULATE, os.X_OK):
        print(f"gate mutants: {RUNNER} or {SIMULATE} is missing or not executable")
        return 1
    design = json.load(open(options.design))
    selected = [entry for entry in mutants() if not options.only or entry[0] in options.only]
    unknown = set(options.only) - {entry[0] for entry in mutants()}
    if unknown:
        print(f"gate mutants: no mutant named {' '.join(sorted(unknown))}")
        return 1
    status = 0
    seen = set()

    # Run the design as it is
    print(f"gate mutants: design as it is, from {options.design}", flush=True)
    baseline_folder = os.path.join(options.work, "mutants", "none")
    code, seconds, baseline = run_bench(options.design, baseline_folder)
    if baseline is None or any(failed is None for failed in baseline.values()):
        print(f"gate mutants: none: cannot run, bench script exit {code} (see {baseline_folder}/bench.out)")
        return 1
    if code == 0 and not any(baseline.values()):
        print(f"gate mutants: none: passed {len(baseline)} runs in {seconds:.1f} s")
    else:
        status = 1
        print(f"gate mutants: none: FAILED, bench script exit {code}, in {seconds:.1f} s")
        for run, failed in baseline.items():
            for check in sorted(failed):
                print(f"gate mutants:   {run}: {check}")
        print("gate mutants: a mutant counts as killed only by a check that the design as it is passes")

    # Check that the scenario checks fail where their scenario is missing
    if not options.only and not scenario_self_test(baseline_folder, seen):
        status = 1

    # Run each mutant, and judge it by the checks that fail beyond the design's own
    tally = {"killed": 0, "survived": 0, "error": 0}
    for name, module, port, signal, value in selected:
        try:
            design_path, folder = make_mutant(design, options.work, name, module, port, signal, value)
        except (OSError, RuntimeError) as problem:
            print(f"gate mutants: {name}: cannot make: {problem}")
            tally["error"] += 1
            continue
        code, seconds, runs = run_bench(design_path, folder)
        if runs is None or set(runs) != set(baseline) or any(failed is None for failed in runs.values()):
            print(f"gate mutants: {name}: cannot run, bench script exit {code} (see {folder}/bench.out)")
            tally["error"] += 1
            continue
        caught = {}
        for run, failed in runs.items():
            for entry in failed - baseline[run]:
                check, place = entry.split(" ", 1)
                caught.setdefault(check, {}).setdefault(place, []).append(run)
        with open(os.path.join(folder, "caught.txt"), "w") as out:
            for check in sorted(caught):
                for place, where in sorted(caught[check].items()):
                    out.write(f"{check} {place}: {' '.join(where)}\n")
        if caught:
            tally["killed"] += 1
            seen.update(caught)
            print(f"gate mutants: {name}: killed in {seconds:.1f} s by {describe(caught)}", flush=True)
        else:
            tally["survived"] += 1
            print(f"gate mutants: {name}: SURVIVED in {seconds:.1f} s, no check failed beyond the design's own",
                  flush=True)

    print(f"gate mutants: {tally['killed']} killed, {tally['survived']} survived, {tally['error']} could not run, "
          f"of {len(selected)}")
    if tally["survived"] or tally["error"]:
        status = 1

    # Check that every check of the bench was seen to fail once
    if not options.only:
        unseen = [check for check in CHECKS if check not in seen]
        if unseen:
            print(f"gate mutants: checks never seen to fail: {', '.join(unseen)}")
            status = 1
        else:
            print(f"gate mutants: every check of the bench was seen to fail: {', '.join(CHECKS)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
