#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rev1_expect_fail.py : new bench cases failing on the frozen RTL
# ----------------------------------------------------------------------------
"""Usage: rev1_expect_fail.py REPORT.json RUN:TEXT ...

Each named run of the sign-off bench (test=readback, say) must have failed,
with TEXT in its message. A run that passed, a missing run or an unreadable
report fails."""

import json
import sys

report_path, expected = sys.argv[1], sys.argv[2:]
try:
    items = {item["name"]: item for item in json.load(open(report_path))["checks"]["bench"]["items"]}
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"FAIL: cannot read the bench items of {report_path}: {error}")
    sys.exit(1)

failures = 0
for argument in expected:
    name = "run/" + argument.split(":", 1)[0]
    pattern = argument.split(":", 1)[1] if ":" in argument else ""
    item = items.get(name)
    if item is None:
        print(f"FAIL: {name} is not in {report_path}")
        failures += 1
    elif item["status"] != "fail":
        print(f"FAIL: {name} {item['status']}ed on the frozen RTL")
        failures += 1
    elif pattern not in item["text"]:
        print(f"FAIL: {name} failed without '{pattern}': {item['text'][:160]}")
        failures += 1
    else:
        print(f"PASS: {name} fails on the frozen RTL: {item['text'][:160]}")
sys.exit(1 if failures else 0)
