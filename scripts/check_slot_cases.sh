#!/usr/bin/env bash
# Usage: scripts/check_slot_cases.sh [REFERENCE]
# Runs the slot check on each slot_*.def layout in tests/cases. The good one
# must pass and every other one must fail on the line its "# expect:" names.
set -uo pipefail

reference=${1:-flow/slot/dpc_slot.txt}
wrong=0
count=0
for layout in tests/cases/slot_*.def; do
  scripts/expect_case.sh "$layout" python3 scripts/check_slot.py --reference "$reference" "$layout" || wrong=$((wrong + 1))
  count=$((count + 1))
done
if [ "$count" -eq 0 ]; then
  echo "no slot cases in tests/cases"
  exit 1
fi
echo "$wrong of $count slot cases not as expected"
[ "$wrong" -eq 0 ]
