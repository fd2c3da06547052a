#!/bin/bash
# Runs the workload at several plane FIFO depths and fails unless every depth posts at
# least the required rate and all depths agree.
set -euo pipefail

: "${SIM_RUN:?the simulator command comes from tools/tools.mk}"
: "${SIM_CELLS:?the kit cell models come from the Makefile}"
depths=${DEPTHS:-12 24}
least=${LEAST:-0.995}
spread=${SPREAD:-0.002}
work=${WORK:-build/throughput}

rm -rf "$work"
mkdir -p "$work"
bench_files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))')
tb_files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')

rates=()
for depth in $depths; do
  # A copy of the RTL with another default depth, since the top takes the partition as written.
  copy="$work/depth$depth"
  mkdir -p "$copy/rtl"
  cp rtl/*.sv "$copy/rtl/"
  sed -i "s/parameter int FIFO_DEPTH = [0-9]*/parameter int FIFO_DEPTH = $depth/" "$copy/rtl/rcc_plane.sv"
  grep -q "parameter int FIFO_DEPTH = $depth\b" "$copy/rtl/rcc_plane.sv"

  list="$copy/files.f"
  : > "$list"
  for file in $bench_files; do
    echo "$copy/$file" >> "$list"
  done
  ls model/sram/*.sv >> "$list"
  for file in $tb_files $SIM_CELLS; do
    echo "$file" >> "$list"
  done

  $SIM_RUN -f "$list" --top rcc_tb --seed 1 +test=workload +seed=1 +fifo_depth=$depth +period_ns=1.111111 > "$copy/workload.log" 2>&1 || true
  rate=$(sed -n 's/^FIGURE posted_per_cycle \([0-9.]*\)$/\1/p' "$copy/workload.log")
  if [ -z "$rate" ] || ! grep -q '^BENCH PASS$' "$copy/workload.log"; then
    echo "FAIL depth $depth: the workload run did not pass"
    tail -5 "$copy/workload.log"
    exit 1
  fi
  echo "depth $depth: posted_per_cycle $rate"
  rates+=("$rate")
done

python3 - "$least" "$spread" "${rates[@]}" <<'CHECK'
import sys
least, spread = float(sys.argv[1]), float(sys.argv[2])
rates = [float(rate) for rate in sys.argv[3:]]
low = min(rates)
high = max(rates)
if low < least or high - low > spread:
    print(f"FAIL throughput from {low:.4f} to {high:.4f}, needs at least {least} and a spread of at most {spread}")
    sys.exit(1)
print(f"PASS throughput from {low:.4f} to {high:.4f} over depths")
CHECK
