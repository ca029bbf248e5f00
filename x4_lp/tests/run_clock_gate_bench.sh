#!/usr/bin/env bash
# Clock gate bench of the low-power revision
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
SIMULATE=${SIMULATE:-tools/simulate.sh}
DESIGN=${DESIGN:-build/csi_engine_x4_lp/src/design.json}
BENCH=${BENCH:-build/csi_engine_x4_lp/src/tb}
WORK=${WORK:-build/csi_engine_x4_lp/gate_bench}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT=$FLOW_HOME/platforms/asap7/verilog
GATE_BENCH=x4_lp/tb/clock_gate_tb.sv
CASES=build/csi_engine_x4_lp/src/tests/cases
KIT_MODELS="fakeram_256x64 fakeram_32x46 fakeram7_256x32"
CELL_MODELS="asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020"
status=0

# Check the simulator hook, the models, the benches and the cases
if [ ! -x "$SIMULATE" ]; then
  echo "FAIL: no simulator hook at $SIMULATE"
  exit 1
fi
missing=0
for file in "$DESIGN" "$GATE_BENCH" "$BENCH/csi_engine_tb.sv" "$BENCH/droop_sensor_env.sv" views/droop_sensor.v; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; missing=1; }
done
for model in $KIT_MODELS; do
  [ -f "$KIT/$model.v" ] || { echo "FAIL: no kit model $KIT/$model.v"; missing=1; }
done
for model in $CELL_MODELS; do
  [ -f "$KIT/stdcell/$model.v" ] || { echo "FAIL: no cell model $KIT/stdcell/$model.v"; missing=1; }
done
for model in fakeram7_128x64 fakeram7_64x28; do
  [ -f "sim/$model.v" ] || { echo "FAIL: no SRAM model sim/$model.v"; missing=1; }
done
for name in workload reset_core reset_ring; do
  [ -f "$CASES/$name/script.hex" ] || { echo "FAIL: no case $CASES/$name"; missing=1; }
done
if [ $missing -ne 0 ]; then
  exit 1
fi
mkdir -p "$WORK"
rm -f "$WORK/runs.txt"

# Correct the kit models, which OR a write into the old word
for model in $KIT_MODELS; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$KIT/$model.v" > "$WORK/$model.v"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$WORK/$model.v"; then
    echo "FAIL: could not correct the write of $model"
    exit 1
  fi
done

# List the design with its models and both benches
# The corrected kit models come after sim/, so that they stand where both define a macro.
python3 - "$WORK/clock_gate.f" "$DESIGN" <<'EOF'
import json
import os
import sys

design = json.load(open(sys.argv[2]))
files = list(design["files"])
absent = [name for name in files if not os.path.isfile(name)]
if absent:
    sys.exit("FAIL: design files missing: " + " ".join(absent))
with open(sys.argv[1], "w") as out:
    out.write("\n".join(files) + "\n")
EOF
{
  ls sim/*.v
  echo views/droop_sensor.v
  echo "$BENCH/droop_sensor_env.sv"
  for model in $KIT_MODELS; do
    echo "$WORK/$model.v"
  done
  for model in $CELL_MODELS; do
    echo "-v $KIT/stdcell/$model.v"
  done
  echo "$BENCH/csi_engine_tb.sv"
  echo "$GATE_BENCH"
} >> "$WORK/clock_gate.f"
echo "design $DESIGN, $(wc -l < "$WORK/clock_gate.f") lines in $WORK/clock_gate.f"

run() {
  local name=$1
  shift
  local log=$WORK/$name.log
  local start
  local seconds
  local code=0
  echo "== $name: $*"
  start=$(date +%s%N)
  "$SIMULATE" clock_gate_tb "$WORK/clock_gate.f" 1 "$@" > "$log" 2>&1 || code=$?
  seconds=$(( ($(date +%s%N) - start) / 1000000 ))
  seconds=$(printf '%d.%03d' $((seconds / 1000)) $((seconds % 1000)))
  grep -E "^clock gate: (cycle [0-9]+: (first|core reset|ring reset|scan shift)|resets:|scan shift (in|with)|SRAM pins checked|gate |sram .* not enabled)" "$log" || true
  grep -E "^(BENCH PASS|BENCH FAIL)" "$log" || true
  if [ $code -eq 0 ] && grep -q "^CLOCK GATE PASS\$" "$log"; then
    echo "PASS: $name in $seconds s"
    echo "$name PASS $log" >> "$WORK/runs.txt"
  else
    grep "^CLOCK GATE FAIL" "$log" || tail -n 20 "$log"
    echo "FAIL: $name in $seconds s, simulator exit $code (log in $log)"
    echo "$name FAIL $log" >> "$WORK/runs.txt"
    status=1
  fi
}

# Run the workload, then again with scan shift while the engines read and once every gated unit has drained
run workload +test=workload
run scan_shift +test=workload +scan_at=6000 +scan_cycles=256 +scan_quiet_cycles=64

# Run the lone core and ring resets in traffic. Neither case runs a rank-3 job, and reset_ring runs no
# rank-4 job either, so their coverage check takes only the SRAMs that they enable.
run reset_core +test=reset_core +expect_core_reset +sram_coverage=reached
run reset_ring +test=reset_ring +expect_ring_reset +sram_coverage=reached

if [ $status -eq 0 ]; then
  echo "clock gate bench: every run passed"
else
  echo "clock gate bench: $(grep -c FAIL "$WORK/runs.txt") of $(wc -l < "$WORK/runs.txt") runs failed"
fi
exit $status
