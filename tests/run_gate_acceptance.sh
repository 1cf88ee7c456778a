#!/bin/bash
# Acceptance run on the routed netlists
set -u

# Locate the project, the netlists and the build folder
root=$(cd "$(dirname "$0")/.." && pwd)
build=${GATE_BUILD:-$root/build/gate_acceptance}
top_netlist=${GATE_TOP_NETLIST:-$root/build/gc_top/final.v}
lane_netlist=${GATE_LANE_NETLIST:-$root/build/gc_lane/final.v}
cell_models=${GATE_CELL_MODELS:-$root/build/checks/cell_models.v}
test=${GATE_TEST:-acceptance}
seeds=${GATE_SEEDS:-1}
build_jobs=${GATE_BUILD_JOBS:-4}
period_ns=${BENCH_PERIOD_NS:-0.678}
cd "$root"

# Refuse to start without every input
for file in "$top_netlist" "$lane_netlist" "$cell_models"; do
  if [ ! -s "$file" ]; then
    echo "gate-acceptance: missing $file"
    echo "gate-acceptance: FAIL"
    exit 1
  fi
done
mkdir -p "$build"
echo "gate-acceptance: top netlist $top_netlist ($(grep -c '_ASAP7_75t_' "$top_netlist") cell lines)"
echo "gate-acceptance: lane netlist $lane_netlist ($(grep -c '_ASAP7_75t_' "$lane_netlist") cell lines, placed four times)"

# Build the bench around both netlists, with the kit's cell models and the project's memory model
# The bench takes the design's package for its sizes; no other RTL file goes in. The build takes
# about a quarter of an hour, so an executable newer than every input is kept.
inputs=("$cell_models" tb/models/fakeram_256x128.sv "$top_netlist" "$lane_netlist" rtl/gc_pkg.sv
        model/gc_model_pkg.sv tb/gc_tb_pkg.sv tb/gc_tb.sv)
newer=""
if [ -x "$build/obj/bench" ]; then
  newer=$(find "${inputs[@]}" -newer "$build/obj/bench" | head -n 1)
fi
if [ -x "$build/obj/bench" ] && [ -z "$newer" ] && [ "$(cat "$build/inputs.txt" 2>/dev/null)" = "${inputs[*]}" ]; then
  echo "gate-acceptance: keeping the netlist bench in $build, which is newer than its inputs"
else
  echo "gate-acceptance: building the netlist bench in $build, $build_jobs jobs"
  rm -f "$build/inputs.txt"
  start=$(date +%s)
  if ! /usr/bin/time -v -o "$build/build.time" \
      verilator --binary --timing --timescale 1ns/1ps -j "$build_jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN \
        --x-initial unique --x-assign unique --threads 1 --Mdir "$build/obj" -o bench --top-module gc_tb \
        "${inputs[@]}" > "$build/build.log" 2>&1; then
    grep -m 10 "%Error" "$build/build.log"
    echo "gate-acceptance: build failed, see $build/build.log"
    echo "gate-acceptance: FAIL"
    exit 1
  fi
  echo "${inputs[*]}" > "$build/inputs.txt"
  build_memory=$(sed -n 's/.*Maximum resident set size (kbytes): //p' "$build/build.time")
  echo "gate-acceptance: built in $(( $(date +%s) - start )) s, peak memory $(( build_memory / 1024 )) MB"
fi

# Run the RTL bench's test as well, for its summary lines
echo "gate-acceptance: running $test on the RTL"
BENCH_BUILD="$build/rtl" BENCH_RUNS="$test" tests/run_bench.sh > "$build/rtl_run.log" 2>&1
rtl_status=$?
tail -n 3 "$build/rtl_run.log"

# Run the test on the netlists from random starts of every flop and memory
failed=0
if [ "$rtl_status" -ne 0 ]; then
  failed=1
fi
for seed in $seeds; do
  log="$build/$test.seed$seed.log"
  echo "gate-acceptance: running $test on the netlists, seed $seed"
  start=$(date +%s)
  /usr/bin/time -v -o "$build/$test.seed$seed.time" "$build/obj/bench" +verilator+seed+$seed +verilator+rand+reset+2 \
    +test=$test "+period_ns=$period_ns" > "$log" 2>&1
  run_memory=$(sed -n 's/.*Maximum resident set size (kbytes): //p' "$build/$test.seed$seed.time")
  simulated=$(sed -n 's/^- Verilator: \$finish at \([^;]*\);.*/\1/p' "$log")
  echo "gate-acceptance: seed $seed took $(( $(date +%s) - start )) s for ${simulated:-an unknown time}, peak memory $(( ${run_memory:-0} / 1024 )) MB"

  # Show what the bench printed on the netlists, and every line that the RTL run printed differently
  echo "gate-acceptance: lines of the netlist run:"
  grep -v "^- " "$log" | sed 's/^/  /'
  # Leave the cycle stamps out of the comparison. The netlist run has reached its plan a pclk cycle
  # (15 core cycles) after the RTL run, which the register port's asynchronous crossing allows, and
  # that shifts every stamp.
  echo "gate-acceptance: lines that the RTL and the netlist runs print differently, without cycle stamps (< RTL, > netlists):"
  diff <(grep -v "^- " "$build/rtl/$test.log" | sed 's/^\[[0-9]*\] //') \
       <(grep -v "^- " "$log" | sed 's/^\[[0-9]*\] //') | grep -E "^[<>]" | sed 's/^/  /' | head -60
  if grep -q "^BENCH PASS$" "$log" && ! grep -q -E "^BENCH FAIL|^%Error|Assertion failed|\] ERROR" "$log"; then
    echo "gate-acceptance: seed $seed PASS"
  else
    grep -m 10 -E "\] ERROR|^%Error|BENCH FAIL" "$log"
    echo "gate-acceptance: seed $seed FAIL, see $log"
    failed=1
  fi
done
if [ "$failed" -eq 0 ]; then
  echo "gate-acceptance: PASS"
else
  echo "gate-acceptance: FAIL"
fi
exit "$failed"
