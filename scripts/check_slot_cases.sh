#!/usr/bin/env bash
# Usage: scripts/check_slot_cases.sh [REFERENCE]
# Runs the slot check on each slot_*.def layout in tests/cases, and the pin
# order check alone on the slot_order_* ones. The good ones must pass and
# every other one must fail on the line its "# expect:" names.
set -uo pipefail

reference=${1:-flow/slot/dpc_slot.txt}
wrong=0
count=0
for layout in tests/cases/slot_*.def; do
  case $layout in
    tests/cases/slot_order_*)
      scripts/expect_case.sh "$layout" python3 scripts/check_slot.py --order-reference "$reference" "$layout" || wrong=$((wrong + 1)) ;;
    *)
      scripts/expect_case.sh "$layout" python3 scripts/check_slot.py --reference "$reference" "$layout" || wrong=$((wrong + 1)) ;;
  esac
  count=$((count + 1))
done
if [ "$count" -eq 0 ]; then
  echo "no slot cases in tests/cases"
  exit 1
fi

# PIN ORDER OF THE GOOD LAYOUT AND A REFERENCE WITHOUT ORDER LINES
scripts/expect_case.sh tests/cases/slot_good.def python3 scripts/check_slot.py --order-reference "$reference" \
  tests/cases/slot_good.def || wrong=$((wrong + 1))
scripts/expect_case.sh tests/cases/slot_order_no_order.txt python3 scripts/check_slot.py \
  --order-reference tests/cases/slot_order_no_order.txt tests/cases/slot_good.def || wrong=$((wrong + 1))
count=$((count + 2))

echo "$wrong of $count slot cases not as expected"
[ "$wrong" -eq 0 ]
