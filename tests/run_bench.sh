#!/bin/bash
# Top-level testbench runs in the simulator
set -u

# Locate the project and the build folder
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
period_ns=${BENCH_PERIOD_NS:-0.678}
filelist=${BENCH_FILELIST:-tb/gc_tb.f}
runs=${BENCH_RUNS:-workload acceptance reset_core reset_rx reset_apb errors reprogram part_offsets alignment staggered envelope_overflow bank_rewrite}
mkdir -p "$build"
cd "$root"

# Build once, with the options that the sign-off bench uses
echo "building the bench in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --threads 1 \
    --Mdir "$build/obj" -o bench --top-module gc_tb -f "$filelist" > "$build/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/build.log"
  echo "bench build FAILED, see $build/build.log"
  exit 1
fi

# Run each test and keep its log
failed=0
passed=0
total_cpu=0
for run in $runs; do
  log="$build/$run.log"
  "$build/obj/bench" +test=$run "+period_ns=$period_ns" > "$log" 2>&1
  verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -n 1)
  total_cpu=$(echo "$total_cpu + ${cpu:-0}" | bc)
  figures=$(grep "^FIGURE" "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -E "^%Error|Assertion failed" "$log"; then
    echo "PASS $run (${cpu:-?} s) $figures"
    grep "^case " "$log" | sed 's/^/  /'
    passed=$((passed + 1))
  else
    echo "FAIL $run (${cpu:-?} s) $figures, see $log"
    grep "^case " "$log" | sed 's/^/  /'
    grep -m 5 "\] ERROR" "$log"
    failed=$((failed + 1))
  fi
done
echo "processor time of all runs: $total_cpu s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
