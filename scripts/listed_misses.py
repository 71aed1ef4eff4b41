#!/usr/bin/env python3
"""Judge a sign-off run's report.json against CI's list of listed misses.

Usage: listed_misses.py MISSES REPORT

MISSES holds one row a line, tab-separated: CHECK:ITEM, the item's exact text
as the sign-off prints it, and the reason. Lines that start with '#' and empty
lines are skipped; any other line that does not have three fields fails.

The run counts as passed for CI when:
- its verdict is PASS or PARTIAL, and no listed item that it ran passed;
- or its verdict is FAIL, at least one check failed, and every check that
  failed did so only on items that a row lists with the same text.

A listed item that the run judged and passed fails too, so that its row is
taken out once the cause is gone. A missing or unreadable report, an OPEN or
ERROR verdict, a failed check with no failed item, or any other verdict fails.
With no rows, a run passes only on PASS or PARTIAL with nothing failed.
This reads the verdict; it judges nothing that the sign-off judges.
"""

import json
import sys

PASSING_VERDICTS = {"PASS", "PARTIAL"}


def read_misses(path):
    rows = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or ":" not in fields[0] or not all(f.strip() for f in fields):
                raise ValueError(f"{path}:{number}: expected CHECK:ITEM, text and reason, tab-separated")
            rows[fields[0]] = (fields[1], fields[2])
    return rows


def main(argv):
    if len(argv) != 3:
        print("usage: listed_misses.py MISSES REPORT")
        return 2
    try:
        rows = read_misses(argv[1])
    except (OSError, ValueError) as error:
        print(f"listed misses: FAIL: {error}")
        return 1
    try:
        with open(argv[2], encoding="utf-8") as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"listed misses: FAIL: the report {argv[2]} can't be read: {error}")
        return 1

    problems = []
    listed = []
    for name, check in checks.items():
        items = check.get("items", [])
        failed_items = [item for item in items if item.get("status") != "pass"]
        for item in items:
            key = f"{name}:{item.get('name')}"
            if key in rows and item.get("status") == "pass":
                problems.append(f"{key} is listed as a miss but passed: take its row out")
        if check.get("status") in ("pass", "n/a"):
            continue
        if check.get("status") != "fail":
            problems.append(f"{name}: status {check.get('status')!r} is not understood")
            continue
        if not failed_items:
            problems.append(f"{name} failed with no failed item")
        for item in failed_items:
            key = f"{name}:{item.get('name')}"
            text = item.get("text", "")
            if item.get("status") != "fail":
                problems.append(f"{key}: status {item.get('status')!r} is not understood")
            elif key not in rows:
                problems.append(f"{key} failed and is not listed: {text}")
            elif rows[key][0] != text:
                problems.append(f"{key} failed with another text than the listed one: {text}")
            else:
                listed.append(f"{key}: {text} (listed: {rows[key][1]})")

    if verdict == "FAIL":
        if not any(check.get("status") == "fail" for check in checks.values()):
            problems.append("verdict FAIL with no failed check (such as a run that judged nothing)")
    elif verdict in PASSING_VERDICTS:
        if listed:
            problems.append(f"verdict {verdict}, yet a listed item failed")
    else:
        problems.append(f"verdict {verdict!r}")

    for line in listed:
        print(f"listed miss: {line}")
    for line in problems:
        print(f"not accepted: {line}")
    if problems:
        print(f"listed misses: FAIL ({len(problems)} not accepted)")
        return 1
    print(f"listed misses: pass (verdict {verdict}, {len(listed)} listed misses)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
