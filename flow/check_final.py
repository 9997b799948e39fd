#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_final.py : final layout checks against the pending list
# ----------------------------------------------------------------------------
import argparse
import re
import sys

LAYOUT_CHECKS = [
    "final_sdc_unmatched_func",
    "final_sdc_unmatched_shift",
    "final_unconstrained_func",
    "final_unconstrained_shift",
    "final_macros",
    "final_supply",
    "final_unrouted",
    "final_port_cells",
    "final_router_drc",
]

parser = argparse.ArgumentParser()
parser.add_argument("log", help="output of check_final.tcl")
parser.add_argument("timing", nargs="+", metavar="CORNER=REPORT",
                    help="extracted timing report of each corner")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Pending rows
# ----------------------------------------------------------------------------

pending = set()
with open(args.pending) as pending_file:
    for line in pending_file:
        words = line.split()
        if words and not words[0].startswith("#"):
            pending.add(words[0])

failed = 0


def check(name, ok, detail):
    global failed
    listed = name in pending
    if ok and not listed:
        print(f"PASS {name}: {detail}")
    elif ok:
        failed += 1
        print(f"FAIL {name}: passes but stands in {args.pending}: {detail}")
    elif listed:
        print(f"MISS {name}: listed in {args.pending}: {detail}")
    else:
        failed += 1
        print(f"FAIL {name}: {detail}")


def broken(name, detail):
    global failed
    failed += 1
    print(f"FAIL {name}: {detail}")


# ----------------------------------------------------------------------------
# Layout and constraint checks
# ----------------------------------------------------------------------------

# A check that errs or prints no line fails, listed or not
lines = {}
try:
    with open(args.log) as log:
        for line in log:
            match = re.match(r"^check (\S+) (\S+) ?(.*)$", line.rstrip("\n"))
            if not match:
                continue
            name, count, detail = match.groups()
            if name in lines:
                lines[name] = ("error", f"printed twice in {args.log}")
            else:
                lines[name] = (count, detail)
except OSError as error:
    print(f"FAIL: cannot read {args.log}: {error}")
    sys.exit(1)

for name in LAYOUT_CHECKS:
    if name not in lines:
        broken(name, f"no line in {args.log}")
        continue
    count, detail = lines.pop(name)
    if count == "error":
        broken(name, f"did not run: {detail}")
    elif not count.isdigit():
        broken(name, f"unparsed count '{count}' in {args.log}")
    else:
        check(name, int(count) == 0, f"{count} {detail}")

for name in lines:
    broken(name, f"unknown check in {args.log}")

# ----------------------------------------------------------------------------
# Slack on extracted parasitics
# ----------------------------------------------------------------------------

for argument in args.timing:
    corner, _, path = argument.partition("=")
    try:
        text = open(path).read()
    except OSError as error:
        broken(f"final_setup_slack_{corner}", f"cannot read {path}: {error}")
        broken(f"final_hold_slack_{corner}", f"cannot read {path}: {error}")
        continue
    for kind, key in (("setup", "max"), ("hold", "min")):
        name = f"final_{kind}_slack_{corner}"
        found = re.search(rf"^worst slack {key} (\S+)$", text, re.M)
        try:
            slack = float(found.group(1))
        except (AttributeError, ValueError):
            broken(name, f"no 'worst slack {key}' figure in {path}")
            continue
        check(name, slack >= 0, f"worst {kind} slack {slack:.3f} ns at the {corner} corner ({path})")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if failed:
    print(f"final layout: {failed} checks failed")
    sys.exit(1)
print(f"final layout: no miss outside {args.pending}")
