#!/bin/sh
# Pin order check, on a swapped pin and on the designed order
# The caller sets the layout environment of the level (LEVEL, BUILD_DIR, PLATFORM_DIR, SDC_FILE), INPUT_DB and LAYOUT_RUN, the command that runs a layout script after its log file.
set -u
cd "$(dirname "$0")/.."
order=flow/pins_$LEVEL.txt
swapped=$BUILD_DIR/pins_swapped.txt
run="$LAYOUT_RUN"

# Swap the places of the first two pins on the first edge that has two
echo "pin order self-test: $LEVEL with two pins swapped"
awk '
  /^#/ { print; next }
  count < 2 && (edge == "" || $1 == edge) {
    edge = $1
    count++
    line[count] = $0
    x[count] = $5
    y[count] = $6
    if (count == 2) {
      for (k = 1; k <= 2; k++) {
        $0 = line[k]
        printf "%-9s %5d  %-22s %-5s %10s %10s %7s %7s\n", $1, $2, $3, $4, x[3 - k], y[3 - k], $7, $8
      }
    }
    next
  }
  { print }
' "$order" > "$swapped"
if cmp -s "$order" "$swapped"; then
  echo "PIN ORDER SELFTEST FAIL: no pins were swapped"
  exit 1
fi
diff "$order" "$swapped"

# Fail the swapped order
PIN_ORDER=$swapped $run "$BUILD_DIR/pin_order_swapped.log" tests/check_floorplan.tcl > /dev/null 2>&1
status=$?
grep "pins against\|designed at\|out of order\|placed where" "$BUILD_DIR/pin_order_swapped.log"
if [ $status -eq 0 ] || ! grep -q "^FAIL pins against" "$BUILD_DIR/pin_order_swapped.log"; then
  echo "PIN ORDER SELFTEST FAIL: the swapped pins were not caught"
  exit 1
fi

# Pass the designed order
echo "pin order self-test: $LEVEL with the designed order"
$run "$BUILD_DIR/pin_order_designed.log" tests/check_floorplan.tcl > /dev/null 2>&1
grep "pins against" "$BUILD_DIR/pin_order_designed.log"
if ! grep -q "^PASS pins against" "$BUILD_DIR/pin_order_designed.log"; then
  echo "PIN ORDER SELFTEST FAIL: the designed order failed"
  exit 1
fi
echo "PIN ORDER SELFTEST PASS"
