#!/usr/bin/env bash
# Project test run

set -u
cd "$(dirname "$0")/.."
threads=6
build=build/csi_engine
passed=0
failed=0

# Run one step and count its result
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "=== $name: passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED after $((SECONDS - start)) s"
    failed=$((failed + 1))
  fi
}

# Check the machine's tools
step "tools present" bash -c 'for tool in make python3 signoff openroad; do command -v $tool >/dev/null || { echo "missing $tool"; exit 1; }; done'

step "reference model" python3 -m pytest -q model
step "lock, design, bench, coverage and mutants" signoff run -j $threads signoff/csi_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/csi_engine.ci
step "synthesis" make synth
step "floorplan and placement" make place
step "placed picture" make picture
step "early sign-off" signoff run -j $threads signoff/csi_engine.toml --early $build/3_place.def
step "floorplan check" python3 scripts/check_floorplan.py $build/3_place.def
step "scan balance" python3 scripts/scan_balance.py $build/scan_chains.txt
step "clock tree" make cts clock-check
step "routing" make route
step "routed floorplan check" python3 scripts/check_floorplan.py $build/6_final.def
step "layout check" python3 scripts/check_layout.py $build/reports/6_final_checks.txt --pending signoff/pending
step "IR feed points match the routed straps" bash -c "python3 scripts/power_sources.py $build/6_final.def $build/power_sources.toml && cmp $build/power_sources.toml signoff/csi_engine_power.toml"
step "hand-off views and their read-back" make views-check
step "equivalence of the routed netlist" make equiv
step "scan shift of the routed netlist" make scan-shift
step "alarm latency and four-state reset" tests/run_sims.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
