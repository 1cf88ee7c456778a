#!/bin/sh
# Routed layout gate, on a good and a bad case
set -u
cd "$(dirname "$0")/../.."
cases=tests/gate/cases

# Pass the good case
echo "gate self-test: good case"
if ! python3 tests/gate/flow_gate.py --build $cases/good --pending /dev/null gc_lane=eco; then
  echo "GATE SELFTEST FAIL: the good case failed"
  exit 1
fi

# Fail the bad case, for its negative slack and its router violation
echo "gate self-test: bad case"
output=$(python3 tests/gate/flow_gate.py --build $cases/bad --pending /dev/null gc_lane=eco)
status=$?
echo "$output"
if [ $status -eq 0 ] || ! echo "$output" | grep -q "flow-gc_lane-setup missed" || ! echo "$output" | grep -q "flow-gc_lane-drc missed"; then
  echo "GATE SELFTEST FAIL: the bad case was not caught"
  exit 1
fi

# Fail a missing log
echo "gate self-test: missing log"
if python3 tests/gate/flow_gate.py --build $cases/none --pending /dev/null gc_lane=eco; then
  echo "GATE SELFTEST FAIL: a missing log passed"
  exit 1
fi
# Fail negative slack that only the ports stage, after a clean timing ECO, reports
echo "gate self-test: negative slack after the ports stage"
output=$(python3 tests/gate/flow_gate.py --build $cases/ports_bad --pending /dev/null gc_top=ports)
status=$?
echo "$output"
if [ $status -eq 0 ] || ! echo "$output" | grep -q "flow-gc_top-setup missed"; then
  echo "GATE SELFTEST FAIL: negative slack after the ports stage was not caught"
  exit 1
fi

# Fail a level whose last timing stage left no report
echo "gate self-test: missing ports stage report"
if python3 tests/gate/flow_gate.py --build $cases/good --pending /dev/null gc_lane=ports; then
  echo "GATE SELFTEST FAIL: a missing ports stage report passed"
  exit 1
fi

# Fail a level named without its last timing stage
echo "gate self-test: no stage named"
if python3 tests/gate/flow_gate.py --build $cases/good --pending /dev/null gc_lane; then
  echo "GATE SELFTEST FAIL: a level without its stage passed"
  exit 1
fi
echo "GATE SELFTEST PASS"
