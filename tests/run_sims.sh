#!/usr/bin/env bash
# Alarm latency and reset simulations
#
# The simulator is started through the hook tools/simulate.sh, called as
#   tools/simulate.sh TOP FILE_LIST SEED [+PLUSARG ...]
# which must run TOP from FILE_LIST in four-state simulation from the
# project root and exit non-zero when the simulator is missing or fails.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"
SIMULATE=${SIMULATE:-tools/simulate.sh}
DESIGN=${DESIGN:-design.json}
BENCH=${BENCH:-tb}
WORK=${WORK:-build/sims}
TOP=${TOP:-csi_engine}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT=$FLOW_HOME/platforms/asap7/verilog
status=0

# Check the simulator hook and the kit models
if [ ! -x "$SIMULATE" ]; then
  echo "FAIL: no simulator hook at $SIMULATE"
  exit 1
fi
for model in fakeram_256x64 fakeram_32x46 fakeram7_256x32; do
  if [ ! -f "$KIT/$model.v" ]; then
    echo "FAIL: no kit model $KIT/$model.v"
    exit 1
  fi
done
mkdir -p "$WORK"

# Correct the kit models, which OR a write into the old word
for model in fakeram_256x64 fakeram_32x46 fakeram7_256x32; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$KIT/$model.v" > "$WORK/$model.v"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$WORK/$model.v"; then
    echo "FAIL: could not correct the write of $model"
    exit 1
  fi
done

# List the design with its models
python3 - "$WORK/design.f" "$DESIGN" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[2]))
files = list(design["files"])
with open(sys.argv[1], "w") as out:
    out.write("\n".join(files) + "\n")
EOF
{
  ls sim/*.v
  echo views/droop_sensor.v
  echo "$BENCH/droop_sensor_env.sv"
  echo "$WORK/fakeram_256x64.v"
  echo "$WORK/fakeram_32x46.v"
  echo "$WORK/fakeram7_256x32.v"
  echo "-v $KIT/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "-v $KIT/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "-v $KIT/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
} >> "$WORK/design.f"

run() {
  local name=$1 top=$2 pass=$3
  shift 3
  local log=$WORK/$name.log
  echo "== $name"
  if "$SIMULATE" "$top" "$WORK/$name.f" 1 "$@" > "$log" 2>&1 && grep -q "^$pass\$" "$log"; then
    grep -E "alarm latency|: ce_ready|checked" "$log" || true
    echo "PASS: $name"
  else
    tail -n 20 "$log"
    echo "FAIL: $name (log in $log)"
    status=1
  fi
}

# Alarm latency over the alarm case of the testbench
{ cat "$WORK/design.f"; echo "$BENCH/csi_engine_tb.sv"; echo tests/sim/alarm_latency_tb.sv; } > "$WORK/alarm_latency.f"
run alarm_latency alarm_latency_tb "ALARM LATENCY PASS" +test=alarm +period_ns=0.833

# Control outputs after a power-up from unknown state
reset_bench=tests/sim/reset_x_tb.sv
if [ "$TOP" != csi_engine ]; then
  reset_bench=$WORK/reset_x_tb.sv
  sed "s/^  csi_engine dut (/  $TOP dut (/" tests/sim/reset_x_tb.sv > "$reset_bench"
  if [ "$(grep -c "^  $TOP dut (" "$reset_bench")" != 1 ]; then
    echo "FAIL: could not instantiate $TOP in the reset bench"
    exit 1
  fi
fi
{ cat "$WORK/design.f"; echo "$reset_bench"; } > "$WORK/reset_x.f"
run reset_x reset_x_tb "RESET X PASS"

exit $status
