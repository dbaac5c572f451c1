#!/usr/bin/env python3
"""Writes the check summary of one sign-off run for runs/.

Usage: signoff_summary.py REPORT_JSON LOG NAME > runs/signoff_COMMIT_CONFIG.txt

One line per check of sign-off's report.json, in the report's order, with its
status and its item count, then the run's verdict line as sign-off printed it
in LOG. Several runs printing into one log interleave their check lines, so
the check lines come from the report and only the verdict from the log. The
script fails when the report has no checks or the log holds no verdict line
for NAME, or more than one.
"""
import json
import re
import sys

STATUS = {"pass": "PASS", "fail": "FAIL", "n/a": "N/A"}


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__.strip().splitlines()[2])
    report_path, log_path, name = argv[1:]
    with open(report_path) as handle:
        report = json.load(handle)
    if report.get("name") != name:
        sys.exit(f"{report_path}: report of {report.get('name')!r}, not {name!r}")
    checks = report.get("checks") or {}
    if not checks:
        sys.exit(f"{report_path}: no checks")
    lines = []
    for check, result in checks.items():
        status = result.get("status")
        if status not in STATUS:
            sys.exit(f"{report_path}: check {check} has status {status!r}")
        items = result.get("items") or []
        passed = sum(1 for item in items if item.get("status") == "pass")
        lines.append(f"{STATUS[status]:<5} {check:<12} {passed} of {len(items)} items passed")
    verdict = re.compile(rf"^SIGNOFF (PASS|FAIL) {re.escape(name)}: ")
    with open(log_path, errors="replace") as handle:
        found = [line.rstrip("\n") for line in handle if verdict.match(line)]
    if len(found) != 1:
        sys.exit(f"{log_path}: {len(found)} verdict lines for {name}, expected 1")
    lines.append(found[0])
    print("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv)
