#!/bin/sh
# Self-test of the project's checks

# Each case runs one check through its make target on a small input and names the outcome it must have,
# with a line that its log must hold, so that a bad input fails for its own reason and not another.
cd "$(dirname "$0")/../.." || exit 1
checks="make --no-print-directory -f signoff/scripts/checks.mk"
cases=tests/checks
layout=$cases/layout
output=${CHECKS_SELFTEST_DIR:-build/checks/selftest}
mkdir -p "$output"

lane_layout="FINAL_NETLIST_gc_lane=$layout/lane.v CHECK_SDC_gc_lane=$layout/lane.sdc"
top_layout="$lane_layout FINAL_SPEF_gc_lane=$layout/lane.spef FINAL_NETLIST_gc_top=$layout/top.v CHECK_SDC_gc_top=$layout/top.sdc"
missed=0
summary=""

# Run one case and compare its outcome and log with the expected ones
run_case() {
  name=$1
  expected=$2
  reason=$3
  target=$4
  shift 4
  log=$output/$name.log
  echo "selftest: $name: make $target $*"
  if $checks "$target" CHECKS_DIR="$output/$name" "$@" > "$log" 2>&1; then
    outcome=pass
  else
    outcome=fail
  fi
  grep -h -E "^[a-z-]+: (.*: )?(PASS|FAIL)$|: FAIL$" "$log" | tail -2 | sed 's/^/    /'
  if [ "$outcome" = "$expected" ] && grep -q -E "$reason" "$log"; then
    verdict=as-expected
  else
    verdict=MISSED
    missed=$((missed + 1))
  fi
  summary="$summary$(printf '%-28s %-9s %-8s %s' "$name" "$expected" "$outcome" "$verdict")
"
}

# Gray pointer report
run_case pointer-good pass "pointer_report_gc_lane: PASS" pointer-report-gc_lane $lane_layout FINAL_SPEF_gc_lane=$layout/lane.spef
run_case pointer-slow-bit fail "write_pointer_sync +slow +[0-9.]+ +500 FAIL" pointer-report-gc_lane $lane_layout FINAL_SPEF_gc_lane=$layout/lane_bad.spef
run_case pointer-no-parasitics fail "parasitics .*absent.spef is missing" pointer-report-gc_lane $lane_layout FINAL_SPEF_gc_lane=$layout/absent.spef
run_case pointer-partial-parasitics fail "driven nets lack parasitics" pointer-report-gc_lane $lane_layout FINAL_SPEF_gc_lane=$layout/lane_partial.spef
run_case pointer-no-timer fail "absent-timer" pointer-report-gc_lane $lane_layout FINAL_SPEF_gc_lane=$layout/lane.spef CHECK_TIMER=absent-timer

# One bit's launching or first-stage clock late, with every data path as in the good lane
late_launch="FINAL_NETLIST_gc_lane=$cases/pointer/lane_late_launch.v CHECK_SDC_gc_lane=$layout/lane.sdc FINAL_SPEF_gc_lane=$cases/pointer/lane_late_launch.spef"
late_capture="FINAL_NETLIST_gc_lane=$cases/pointer/lane_late_capture.v CHECK_SDC_gc_lane=$layout/lane.sdc FINAL_SPEF_gc_lane=$cases/pointer/lane_late_capture.spef"
run_case pointer-late-launch-clock fail "write_pointer_sync +slow +[0-9.]+ +500 PASS +[0-9.]+ +120 FAIL" pointer-report-gc_lane $late_launch
run_case pointer-late-capture-clock fail "read_pointer_sync +slow +[0-9.]+ +500 PASS +[0-9.]+ +120 FAIL" pointer-report-gc_lane $late_capture

# Clock tree report
run_case clock-good pass "clock_report_gc_lane: PASS" clock-report-gc_lane $lane_layout FINAL_SPEF_gc_lane=$layout/lane.spef
run_case clock-late-branch fail "^core_clk .* 60 FAIL" clock-report-gc_lane $lane_layout FINAL_SPEF_gc_lane=$layout/lane_bad.spef
run_case clock-no-constraints fail "constraint file .*absent.sdc is missing" clock-report-gc_lane $lane_layout FINAL_SPEF_gc_lane=$layout/lane.spef CHECK_SDC_gc_lane=$layout/absent.sdc

# Lane data from the clock pin
rx_layout="FINAL_NETLIST_gc_lane=$cases/rx/lane.v CHECK_SDC_gc_lane=$cases/rx/lane.sdc"
run_case rx-pin-good pass "rx_pin_timing_gc_lane: PASS" rx-pin-timing-gc_lane $rx_layout FINAL_SPEF_gc_lane=$cases/rx/lane.spef
run_case rx-pin-late-clock fail "rx_data\\* +slow +hold +-[0-9.]+ FAIL" rx-pin-timing-gc_lane $rx_layout FINAL_SPEF_gc_lane=$cases/rx/lane_late_clock.spef
run_case rx-pin-no-port fail "no port matches absent_data" rx-pin-timing-gc_lane $rx_layout FINAL_SPEF_gc_lane=$cases/rx/lane.spef RX_PORTS_gc_lane="rx_clk absent_data*"

# Flat timing
run_case flat-good pass "flat_timing_func: PASS" flat-timing-func $top_layout FINAL_SPEF_gc_top=$layout/top.spef
run_case flat-slow-lane-pin fail "setup +-[0-9.]+ .* FAIL" flat-timing-func $top_layout FINAL_SPEF_gc_top=$layout/top_bad.spef
run_case flat-coupled-other-first pass "flat_timing_func: PASS" flat-timing-func $top_layout FINAL_SPEF_gc_top=$layout/top_coupled.spef
run_case flat-coupling-off-net fail "coupling capacitance .* has no node of net data_in" flat-timing-func $top_layout FINAL_SPEF_gc_top=$layout/top_coupling_bad.spef
run_case flat-no-lane fail "lane netlist .*absent.v is missing" flat-timing-func $top_layout FINAL_SPEF_gc_top=$layout/top.spef FINAL_NETLIST_gc_lane=$layout/absent.v

# SLVT share
run_case slvt-good pass "slvt-share: PASS" slvt-share SLVT_LEVELS=gc_lane FINAL_NETLIST_gc_lane=$cases/scan/lane.v
run_case slvt-too-many fail "gc_lane +own .* FAIL" slvt-share SLVT_LEVELS=gc_lane FINAL_NETLIST_gc_lane=$cases/slvt/lane_bad.v
run_case slvt-no-netlist fail "netlist .*absent.v is missing" slvt-share SLVT_LEVELS=gc_lane FINAL_NETLIST_gc_lane=$cases/slvt/absent.v

# Scan shift
run_case scan-good pass "scan-shift: PASS" scan-shift-gc_lane FINAL_NETLIST_gc_lane=$cases/scan/lane.v
run_case scan-register-out-of-shift fail "chain 3: 256 bits checked, [1-9]" scan-shift-gc_lane FINAL_NETLIST_gc_lane=$cases/scan/lane_bad.v
run_case scan-no-netlist fail "cannot read .*absent.v" scan-shift-gc_lane FINAL_NETLIST_gc_lane=$cases/scan/absent.v
run_case scan-top-good pass "scan-shift: PASS" scan-shift-gc_top FINAL_NETLIST_gc_top=$cases/scan/top.v FINAL_NETLIST_gc_lane=$cases/scan/lane.v
run_case scan-top-lane-out-of-shift fail "chain 15: 256 bits checked, [1-9]" scan-shift-gc_top FINAL_NETLIST_gc_top=$cases/scan/top.v FINAL_NETLIST_gc_lane=$cases/scan/lane_bad.v

# Reset check
run_case reset-good pass "reset-check: PASS" reset-check RESET_DESIGN_FILES=$cases/reset/gc_top_good.sv
run_case reset-valid-unreset fail "[1-9][0-9]* unknown control outputs" reset-check RESET_DESIGN_FILES=$cases/reset/gc_top_bad.sv
run_case reset-no-design fail "absent.sv" reset-check RESET_DESIGN_FILES=$cases/reset/absent.sv

# Give the verdict
echo
printf '%-28s %-9s %-8s %s\n' case expected outcome verdict
printf '%s' "$summary"
echo
if [ "$missed" -ne 0 ]; then
  echo "checks-selftest: $missed cases missed their outcome"
  echo "checks-selftest: FAIL"
  exit 1
fi
echo "checks-selftest: PASS"
