#!/bin/bash
# Testbench runs at W = 1
set -u

# Locate the project and the build folder
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench-w1}
width=${BENCH_W:-1}
mkdir -p "$build"

# Copy the package with W changed, so the RTL files stay as they are
package="$build/gc_pkg.sv"
sed -E "s/^( *localparam int W = )[0-9]+;/\1$width;/" "$root/rtl/gc_pkg.sv" > "$package"
if ! grep -q -E "^ *localparam int W = $width;" "$package"; then
  echo "could not set W = $width in the package copy"
  exit 1
fi
echo "package copy with W = $width in $package"

# Compile the copy in place of the original
sed "s|^rtl/gc_pkg.sv$|$package|" "$root/tb/gc_tb.f" > "$build/gc_tb.f"
if ! grep -q -x "$package" "$build/gc_tb.f"; then
  echo "the bench file list names no rtl/gc_pkg.sv"
  exit 1
fi

# Run the default runs on that build
runs=${BENCH_RUNS:-workload discards}
BENCH_BUILD="$build" BENCH_FILELIST="$build/gc_tb.f" BENCH_RUNS="$runs" "$root/tests/run_bench.sh"
status=$?

# Show each lane's buffer figures
for run in $runs; do
  grep -h -E "EB_(OVERFLOWS|HIGH_WATER) =" "$build/$run.log" | sed "s/^\[[0-9]*\] /$run: /"
done
exit $status
