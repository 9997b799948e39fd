#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_final.py : final layout checks against the pending list
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter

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

# A row of a layout check names the faults that it lets through, in braces
# ahead of its reason, separated by ', ' (names hold square brackets):
#     final_unconstrained_func  {u_a/SCD, u_b/SCD} the reason
# The check is then a listed miss only while it finds exactly those faults.
pending = {}
with open(args.pending) as pending_file:
    for number, line in enumerate(pending_file, 1):
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            pending[words[0]] = (number, words[1].strip() if len(words) > 1 else "")


def listed_items(name):
    """The faults that the row of name lets through, or an error text."""
    number, reason = pending[name]
    found = re.match(r"^\{([^{}]*)\}", reason)
    if not found:
        return None, f"its row ({args.pending}:{number}) lists no faults in braces"
    items = [item.strip() for item in found.group(1).split(", ")]
    if not all(items):
        return None, f"its row ({args.pending}:{number}) holds an empty item"
    return Counter(items), None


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


def check_items(name, items, detail):
    """A count of faults: a listed row lets through its own faults alone."""
    global failed
    if not items or name not in pending:
        check(name, not items, f"{len(items)} {detail}")
        return
    allowed, error = listed_items(name)
    if error:
        broken(name, f"{len(items)} {detail}; {error}")
        return
    found = Counter(items)
    extra = sorted((found - allowed).elements())
    missing = sorted((allowed - found).elements())
    if extra or missing:
        failed += 1
        print(f"FAIL {name}: {len(items)} {detail}; beyond its row in {args.pending}: "
              f"{len(extra)} ({', '.join(extra[:5])}{', ...' if len(extra) > 5 else ''}); "
              f"listed but not found: {len(missing)} ({', '.join(missing[:5])}{', ...' if len(missing) > 5 else ''})")
    else:
        print(f"MISS {name}: listed in {args.pending}, the {len(items)} faults of its row: {detail}")


# ----------------------------------------------------------------------------
# Layout and constraint checks
# ----------------------------------------------------------------------------

# A check that errs or prints no line fails, listed or not, and so does one
# whose item lines do not add up to its count
lines = {}
items = {}
try:
    with open(args.log) as log:
        for line in log:
            line = line.rstrip("\n")
            match = re.match(r"^check (\S+) (\S+) ?(.*)$", line)
            if match:
                name, count, detail = match.groups()
                if name in lines:
                    lines[name] = ("error", f"printed twice in {args.log}")
                else:
                    lines[name] = (count, detail)
                    items[name] = []
                continue
            match = re.match(r"^item (\S+) (.+)$", line)
            if match:
                name, item = match.groups()
                if name not in items:
                    lines[name] = ("error", f"an item line ahead of its check line in {args.log}")
                    items[name] = []
                else:
                    items[name].append(item)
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
    elif int(count) != len(items[name]):
        broken(name, f"counts {count} faults and names {len(items[name])} in {args.log}")
    else:
        check_items(name, items[name], detail)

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
