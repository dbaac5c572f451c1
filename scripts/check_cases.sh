#!/usr/bin/env bash
# Usage: scripts/check_cases.sh PNR_COMMAND...
# Runs the floorplan check on each bad layout in tests/cases and expects it to
# fail on the item that the case names in its "# expect:" line.
set -uo pipefail

wrong=0
for layout in tests/cases/floorplan_*.def; do
  expected=$(sed -n 's/^# expect: //p' "$layout")
  settings=$(sed -n 's/^# settings: //p' "$layout")
  log=$(mktemp)
  CHECK_DEF=$layout CHECK_SETTINGS=$settings BUILD_DIR=build/dpc/cases "$@" scripts/check_floorplan.tcl >"$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q "^$expected:" "$log"; then
    echo "caught $layout: $(grep "^$expected:" "$log")"
  else
    echo "MISSED $layout: exit $status, no '$expected' line"
    tail -n 8 "$log"
    wrong=$((wrong + 1))
  fi
  rm -f "$log"
done
echo "$wrong cases not caught"
[ "$wrong" -eq 0 ]
