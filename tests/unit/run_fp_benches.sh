#!/usr/bin/env bash
# Floating-point unit benches

set -euo pipefail

cd "$(dirname "$0")/../.."

out=${FP_BENCH_DIR:-build/fp/unit}
fma_files=${FP_FMA_FILES:-tests/unit/fp_fma.f}
recip_files=${PIVOT_RECIP_FILES:-tests/unit/pivot_recip.f}
fma_count=${FMA_VECTORS:-100000}
recip_count=${RECIP_VECTORS:-100000}
seed=${SEED:-1}

# refuse to run without the tools
for tool in python3 verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_fp_benches: $tool not found" >&2
    exit 1
  fi
done

mkdir -p "$out"

# check the reference rounding, then write the vectors
python3 tests/unit/fp_vectors.py self-check --count 5000 --seed "$seed"
python3 tests/unit/fp_vectors.py fma --count "$fma_count" --seed "$seed" --out "$out/fma.vec"
python3 tests/unit/fp_vectors.py recip --count "$recip_count" --seed "$seed" --out "$out/recip.vec"

# build and run one bench; a failed build or a mismatch stops the script
run_bench() {
  local top=$1
  local files=$2
  local vectors=$3
  echo "run_fp_benches: building $top from $files"
  rm -rf "$out/$top"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 4 --Mdir "$out/$top" \
      --top-module "$top" -f "$files" > "$out/$top.build.log" 2>&1; then
    tail -20 "$out/$top.build.log" >&2
    echo "run_fp_benches: $top did not build" >&2
    exit 1
  fi
  echo "run_fp_benches: running $top"
  "$out/$top/V$top" +vectors="$vectors" +seed="$seed"
}

run_bench fp_fma_tb "$fma_files" "$out/fma.vec"
run_bench pivot_recip_tb "$recip_files" "$out/recip.vec"
echo "run_fp_benches: both benches passed"
