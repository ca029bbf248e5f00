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
step "sensor placeholder layout" make build/views/droop_sensor.gds

# Four-engine derivative, on eight threads of its own beside the block's six
x4_steps() {
  local x4=build/csi_engine_x4
  passed=0
  failed=0
  step "derivative: patched copy" make x4-src
  step "derivative: held words load on their own domain's state" make x4-launch-check
  step "derivative: reference model of the copy" python3 -m pytest -q $x4/src/model
  step "derivative: lock, design, bench, coverage and mutants" signoff run -j 8 signoff/csi_engine_x4.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/csi_engine_x4.ci
  step "derivative: synthesis" make x4-synth
  step "derivative: floorplan and placement" make x4-place
  step "derivative: placed picture" make x4-picture
  step "derivative: early sign-off" signoff run -j 8 signoff/csi_engine_x4.toml --early $x4/3_place.def \
    --out build/signoff/csi_engine_x4.early
  step "derivative: floorplan check" make x4-check
  step "derivative: scan balance" python3 scripts/scan_balance.py $x4/scan_chains.txt
  step "derivative: clock tree" make x4-cts x4-clock-check
  step "derivative: routing" make x4-route
  step "derivative: routed floorplan check" make x4-routed-check
  step "derivative: routed DEF keeps its release 1.6 hash" make x4-released-check
  step "derivative: layout check" python3 scripts/check_layout.py $x4/reports/6_final_checks.txt \
    --pending signoff/pending --name csi_engine_x4
  step "derivative: IR feed points match the routed straps" bash -c "python3 scripts/power_sources.py \
    $x4/6_final.def $x4/power_sources.toml && cmp $x4/power_sources.toml signoff/csi_engine_x4_power.toml"
  step "derivative: hand-off views and their read-back" make x4-views-check
  step "derivative: equivalence of the routed netlist" make x4-equiv
  step "derivative: scan shift of the routed netlist" make x4-scan-shift
  step "derivative: alarm latency and four-state reset" make x4-sims
  echo "derivative: $passed passed, $failed failed"
}
# Speed grade of the derivative at 1.3 GHz, on eight threads of its own
x13_steps() {
  local x13=build/csi_engine_x4_1300
  passed=0
  failed=0
  step "speed grade: patched copy" make x4_1300-src
  step "speed grade: held words load on their own domain's state" make x4_1300-launch-check
  step "speed grade: lock, design and bench" signoff run -j 4 signoff/csi_engine_x4_1300.toml \
    --only lock,design,bench --out build/signoff/csi_engine_x4_1300.ci
  step "speed grade: synthesis" make x4_1300-synth
  step "speed grade: floorplan and placement" make x4_1300-place
  step "speed grade: early sign-off" signoff run -j 4 signoff/csi_engine_x4_1300.toml --early $x13/3_place.def \
    --out build/signoff/csi_engine_x4_1300.early
  step "speed grade: floorplan check" make x4_1300-check
  step "speed grade: routing" make x4_1300-route
  step "speed grade: routed floorplan check" make x4_1300-routed-check
  step "speed grade: routed DEF keeps its release 1.6 hash" make x4_1300-released-check
  step "speed grade: layout check" python3 scripts/check_layout.py $x13/reports/6_final_checks.txt \
    --pending signoff/pending --name csi_engine_x4_1300
  step "speed grade: IR feed points match the routed straps" bash -c "python3 scripts/power_sources.py \
    $x13/6_final.def $x13/power_sources.toml && cmp $x13/power_sources.toml signoff/csi_engine_x4_1300_power.toml"
  step "speed grade: abstract" make x4_1300-lef
  echo "speed grade: $passed passed, $failed failed"
}
# Low-power revision of the derivative, on the same eight threads after the speed grade
lp_steps() {
  local lp=build/csi_engine_x4_lp
  passed=0
  failed=0
  step "revision: patched copy" make x4_lp-src
  step "revision: lock, design and bench" signoff run -j 4 signoff/csi_engine_x4_lp.toml \
    --only lock,design,bench --out build/signoff/csi_engine_x4_lp.ci
  step "revision: clock gate bench" make x4_lp-gate-bench
  step "revision: held words load on their own domain's state" make x4_lp-launch-check
  step "launch check fails on a held word that takes a reset" python3 tests/launch/run_launch.py
  step "revision: clock gate bench kills every held enable" make x4_lp-gate-mutants
  step "revision: synthesis" make x4_lp-synth
  step "revision: floorplan and placement" make x4_lp-place
  step "revision: early sign-off" signoff run -j 4 signoff/csi_engine_x4_lp.toml --early $lp/3_place.def \
    --out build/signoff/csi_engine_x4_lp.early
  step "revision: floorplan check" make x4_lp-check
  step "revision: routing" make x4_lp-route
  step "revision: routed floorplan check" make x4_lp-routed-check
  step "revision: every SRAM on a clock gate of its own" make x4_lp-gate-check
  step "revision: layout check" python3 scripts/check_layout.py $lp/reports/6_final_checks.txt \
    --pending signoff/pending --name csi_engine_x4_lp
  step "revision: IR feed points match the routed straps" bash -c "python3 scripts/power_sources.py \
    $lp/6_final.def $lp/power_sources.toml && cmp $lp/power_sources.toml signoff/csi_engine_x4_lp_power.toml"
  step "revision: abstract" make x4_lp-lef
  step "revision: routed DEF keeps its release 1.6 hash" make x4_lp-released-check
  echo "revision: $passed passed, $failed failed"
}
# Spare-cell base of the revision and ECO 2 on it, beside the other levels' steps
spare_steps() {
  local base=build/csi_engine_x4_lp_spare
  local eco2=build/csi_engine_x4_lp_eco2
  local variant="x4/flow/settings.tcl x4_lp/flow/settings.tcl x4_lp_spare/flow/settings.tcl"
  passed=0
  failed=0
  step "spare-cell base: patched copy" make x4_lp_spare-src
  step "spare-cell base: lock, design and bench" signoff run -j 4 signoff/csi_engine_x4_lp_spare.toml \
    --only lock,design,bench --out build/signoff/csi_engine_x4_lp_spare.ci
  step "spare-cell base: synthesis" make x4_lp_spare-synth
  step "spare-cell base: floorplan, placement and spares" make x4_lp_spare-place
  step "spare-cell base: early sign-off" signoff run -j 4 signoff/csi_engine_x4_lp_spare.toml \
    --early $base/3_place.def --out build/signoff/csi_engine_x4_lp_spare.early
  step "spare-cell base: floorplan check" make x4_lp_spare-check
  step "spare-cell base: routing" make x4_lp_spare-route
  step "spare-cell base: routed floorplan check" make x4_lp_spare-routed-check
  step "spare-cell base: spares placed, tied and within reach, pins stubbed" make x4_lp_spare-spare-check
  step "spare-cell base: wiring count with the stubs' joints fails on broken copies" make x4_lp_spare-wiring-test
  step "spare-cell base: routed DEF keeps its release 1.6 hash" make x4_lp_spare-released-check
  step "spare-cell base: layout check" python3 scripts/check_layout.py $base/reports/6_final_checks.txt \
    --pending signoff/pending --name csi_engine_x4_lp_spare
  step "spare-cell base: IR feed points match the routed straps" bash -c "python3 scripts/power_sources.py \
    $base/6_final.def $base/power_sources.toml && cmp $base/power_sources.toml signoff/csi_engine_x4_lp_power.toml"
  step "spare-cell base: abstract" make x4_lp_spare-lef
  step "spare-cell base: spare check fails on broken copies" env FLOW_VARIANT="$variant" \
    SPARES_DEF=$base/3_place.def SPARES_LIST=$base/spares.txt SPARES_CHAINS=$base/scan_chains.txt \
    SPARES_ROUTED_DEF=$base/6_final.def SPARES_STUBS=$base/spare_stubs.txt \
    python3 -m pytest -q -p no:cacheprovider tests/spares/test_check_spares.py
  step "ECO 2: patched copy" make eco2-src
  step "ECO 2: reference model of the copy" python3 -m pytest -q $eco2/src/model
  step "ECO 2: lock, design and bench" signoff run -j 4 signoff/csi_engine_x4_lp_eco2.toml \
    --only lock,design,bench --out build/signoff/csi_engine_x4_lp_eco2.ci
  step "ECO 2: bench kills every saturation mutant" make eco2-mutants
  step "ECO 2: held words load on their own domain's state" make eco2-launch-check
  step "ECO 2: ECO stage on the base's routed database" make eco2-final
  step "ECO 2: routed DEF keeps its release 1.6 hash" make eco2-released-check
  step "ECO 2: layout check" python3 scripts/check_layout.py $eco2/reports/6_final_checks.txt \
    --pending signoff/pending --name csi_engine_x4_lp_eco2
  step "ECO 2: frozen against the base" signoff run -j 4 signoff/csi_engine_x4_lp_eco2.toml --only frozen \
    --out build/signoff/csi_engine_x4_lp_eco2.frozen
  step "ECO 2: masks changed only on M2 to M5 and V1 to V4" make eco2-mask-check
  step "ECO 2: spares used and left" make eco2-spare-check
  step "ECO 2: abstract" make eco2-lef
  step "ECO 2: mask comparison fails on a moved M6 shape" env MASKS_GDS=$eco2/6_final.gds \
    python3 -m pytest -q -p no:cacheprovider tests/masks
  step "ECO 2: spare usage fails on a moved cell" env SPARES_DEF=$base/6_final.def SPARES_LIST=$base/spares.txt \
    python3 -m pytest -q -p no:cacheprovider tests/spares/test_spare_usage.py
  echo "spare-cell base and ECO 2: $passed passed, $failed failed"
}
mkdir -p build
x13_log=build/speed_grade_tests.log
lp_log=build/revision_tests.log
{ x13_steps > $x13_log 2>&1; lp_steps > $lp_log 2>&1; } &
x13_pid=$!
x4_log=build/derivative_tests.log
x4_steps > $x4_log 2>&1 &
x4_pid=$!
spare_log=build/spare_tests.log
spare_steps > $spare_log 2>&1 &
spare_pid=$!
step "mended copy" make src
step "held words load on their own domain's state" make launch-check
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
step "alarm latency and four-state reset" make sims

# Release 1.1: the ECO on the released database
eco=build/csi_engine_eco1
step "released DEF keeps its hash" make released-check
step "patched copy" make eco-src
step "reference model of the patched copy" python3 -m pytest -q $eco/src/model
step "ECO: held words load on their own domain's state" make eco-launch-check
step "ECO lock, design, bench, coverage and mutants" signoff run -j $threads signoff/csi_engine_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/csi_engine_eco1.ci
step "ECO stage" make eco
step "ECO frozen table matches the stage" make eco-frozen-check
step "ECO layout check" python3 scripts/check_layout.py $eco/reports/6_final_checks.txt --pending signoff/pending
step "ECO floorplan check" make eco-floorplan-check
step "ECO IR feed points match the routed straps" make eco-power-sources
step "ECO hand-off views and their read-back" make eco-views-check
step "equivalence of the ECO's routed netlist" make eco-equiv
step "ECO scan shift" make eco-scan-shift
step "ECO alarm latency and four-state reset" make eco-sims

# Join the derivative's steps
echo "=== waiting for the derivative's steps"
wait $x4_pid || true
cat $x4_log
if x4_counts=$(grep -E '^derivative: [0-9]+ passed, [0-9]+ failed$' $x4_log | tail -n 1); then
  passed=$((passed + $(echo "$x4_counts" | awk '{print $2}')))
  failed=$((failed + $(echo "$x4_counts" | awk '{print $4}')))
else
  echo "=== the derivative's steps ended without their counts"
  failed=$((failed + 1))
fi

echo "=== waiting for the spare-cell base's and ECO 2's steps"
wait $spare_pid || true
cat $spare_log
if spare_counts=$(grep -E '^spare-cell base and ECO 2: [0-9]+ passed, [0-9]+ failed$' $spare_log | tail -n 1); then
  passed=$((passed + $(echo "$spare_counts" | awk '{print $6}')))
  failed=$((failed + $(echo "$spare_counts" | awk '{print $8}')))
else
  echo "=== the spare-cell base's steps ended without their counts"
  failed=$((failed + 1))
fi

# Join the speed grade's steps, then compare its abstract with the derivative's
echo "=== waiting for the speed grade's and the revision's steps"
wait $x13_pid || true
cat $x13_log
if x13_counts=$(grep -E '^speed grade: [0-9]+ passed, [0-9]+ failed$' $x13_log | tail -n 1); then
  passed=$((passed + $(echo "$x13_counts" | awk '{print $3}')))
  failed=$((failed + $(echo "$x13_counts" | awk '{print $5}')))
else
  echo "=== the speed grade's steps ended without their counts"
  failed=$((failed + 1))
fi
cat $lp_log
if lp_counts=$(grep -E '^revision: [0-9]+ passed, [0-9]+ failed$' $lp_log | tail -n 1); then
  passed=$((passed + $(echo "$lp_counts" | awk '{print $2}')))
  failed=$((failed + $(echo "$lp_counts" | awk '{print $4}')))
else
  echo "=== the revision's steps ended without their counts"
  failed=$((failed + 1))
fi
step "speed grade: abstract and M9 straps equal release 1.2's" make x4_1300-abstract-check
step "revision: abstract and M9 straps equal release 1.2's" make x4_lp-abstract-check
step "spare-cell base: abstract and M9 straps equal release 1.2's" make x4_lp_spare-abstract-check
step "ECO 2: abstract and M9 straps equal release 1.2's" make eco2-abstract-check
step "revision: gate check fails on broken copies and on release 1.2" env \
  SRAM_GATES_DEF=build/csi_engine_x4_lp/3_place.def SRAM_GATES_UNGATED_DEF=build/csi_engine_x4/6_final.def \
  python3 -m pytest -q -p no:cacheprovider tests/gates
step "drop-in check fails on moved copies" env ABSTRACT_REF_LEF=build/csi_engine_x4/views/csi_engine_x4.lef \
  ABSTRACT_REF_DEF=build/csi_engine_x4/6_final.def python3 -m pytest -q -p no:cacheprovider tests/abstract

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
