#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slack.py : placed slack against the pending list
# ----------------------------------------------------------------------------
"""Usage: check_slack.py STAGE PENDING MODE=REPORT ...

Reads the worst setup and hold slack of each mode's report and fails on a
negative one that the pending list does not name as STAGE_setup_slack_MODE or
STAGE_hold_slack_MODE, on a listed one that is no longer negative, and on a
report that lacks either figure.
"""
import re
import sys

stage, pending_path = sys.argv[1], sys.argv[2]
pending = set()
with open(pending_path) as pending_file:
    for line in pending_file:
        words = line.split()
        if words and not words[0].startswith("#"):
            pending.add(words[0])

failures = 0
for argument in sys.argv[3:]:
    mode, report_path = argument.split("=", 1)
    text = open(report_path).read()
    for check, key in (("setup", "max"), ("hold", "min")):
        name = f"{stage}_{check}_slack_{mode}"
        found = re.search(rf"^worst slack {key} (\S+)$", text, re.M)
        if not found:
            print(f"FAIL {name}: no 'worst slack {key}' line in {report_path}")
            failures += 1
            continue
        slack = float(found.group(1))
        listed = name in pending
        if slack < 0 and not listed:
            print(f"FAIL {name}: {slack:.3f} ns and not in {pending_path}")
            failures += 1
        elif slack >= 0 and listed:
            print(f"FAIL {name}: {slack:.3f} ns met but still in {pending_path}")
            failures += 1
        else:
            state = "MISS (listed)" if listed else "PASS"
            print(f"{state} {name}: {slack:.3f} ns")

sys.exit(1 if failures else 0)
