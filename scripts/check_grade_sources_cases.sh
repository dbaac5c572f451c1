#!/usr/bin/env bash
# Usage: scripts/check_grade_sources_cases.sh
# Runs the grade's source check on each bad design.json in tests/cases. JSON
# has no comments, so each case's "expect:" line stands in CASE.expect.
set -uo pipefail

limits=signoff/dpc_130.limits.toml
wrong=0
count=0
for design in tests/cases/grade_sources_*.json; do
  count=$((count + 1))
  expected=$(sed -n 's/^expect: //p' "${design%.json}.expect" 2>/dev/null | head -n 1)
  if [ -z "$expected" ]; then
    echo "MISSED $design: no expect line in ${design%.json}.expect"
    wrong=$((wrong + 1))
    continue
  fi

  log=$(mktemp)
  python3 scripts/grade_sources.py --check-only --limits "$limits" "$design" >"$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -qF "$expected" "$log"; then
    echo "caught $design: $(grep -F "$expected" "$log" | head -n 1)"
  else
    echo "MISSED $design: exit $status, no '$expected' line"
    tail -n 8 "$log"
    wrong=$((wrong + 1))
  fi
  rm -f "$log"
done

if [ "$count" -eq 0 ]; then
  echo "no grade_sources cases in tests/cases"
  exit 1
fi
echo "$wrong cases not caught"
[ "$wrong" -eq 0 ]
