#!/usr/bin/env bash
# Usage: scripts/expect_case.sh CASE COMMAND...
# Runs one check on one case of tests/cases and compares the outcome with the
# case's "expect:" line (in the file, or in CASE/expect for a folder): PASS,
# or a FAIL line that the check must print.
set -uo pipefail

case_path=$1
shift
source_file=$case_path
if [ -d "$case_path" ]; then
  source_file=$case_path/expect
fi
expected=$(sed -n 's/^\(\/\/ \|# \)\{0,1\}expect: //p' "$source_file" | head -n 1)
if [ -z "$expected" ]; then
  echo "MISSED $case_path: no expect line"
  exit 1
fi

log=$(mktemp)
"$@" >"$log" 2>&1
status=$?
if [ "$expected" = PASS ]; then
  if [ "$status" -eq 0 ]; then
    echo "passed $case_path as expected"
    rm -f "$log"
    exit 0
  fi
elif [ "$status" -ne 0 ] && awk -v want="$expected:" 'index($0, want) == 1 { found = 1 } END { exit !found }' "$log"; then
  echo "caught $case_path: $(awk -v want="$expected:" 'index($0, want) == 1' "$log" | head -n 1)"
  rm -f "$log"
  exit 0
fi
echo "MISSED $case_path: exit $status, expected $expected"
tail -n 8 "$log"
rm -f "$log"
exit 1
