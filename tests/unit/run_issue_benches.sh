#!/usr/bin/env bash
# Issue engine benches

set -euo pipefail

cd "$(dirname "$0")/../.."

out=${ISSUE_BENCH_DIR:-build/engine/unit}

# refuse to run without the simulator or the kit models
if ! command -v verilator > /dev/null; then
  echo "run_issue_benches: verilator not found" >&2
  exit 1
fi
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ]; then
  echo "run_issue_benches: FLOW_HOME does not hold the ASAP7 cell models" >&2
  exit 1
fi

mkdir -p "$out"

# build and run one bench; a failed build or check stops the script
run_bench() {
  local name=$1
  local top=$2
  local files=$3
  shift 3
  echo "run_issue_benches: building $name"
  rm -rf "$out/$name"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal --Mdir "$out/$name" --top-module "$top" \
      -f "$files" "$@" > "$out/$name.build.log" 2>&1; then
    tail -20 "$out/$name.build.log" >&2
    echo "run_issue_benches: $name did not build" >&2
    exit 1
  fi
  echo "run_issue_benches: running $name"
  if ! "$out/$name/V$top" | tee "$out/$name.log"; then
    echo "run_issue_benches: $name failed" >&2
    exit 1
  fi
  if ! grep -q "^[0-9]* passed, 0 failed" "$out/$name.log"; then
    echo "run_issue_benches: $name ended without its summary" >&2
    exit 1
  fi
}

run_bench sched_seq sched_seq_tb tests/unit/sched_seq.f
run_bench lane_xbar lane_xbar_tb tests/unit/lane_xbar.f
run_bench lane_xbar_3 lane_xbar_tb tests/unit/lane_xbar.f -GLANES=3
echo "run_issue_benches: all benches passed"
