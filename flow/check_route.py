# ----------------------------------------------------------------------------
# check_route.py : overflow and slack gate after global routing
# ----------------------------------------------------------------------------
import argparse
import re
import sys

# Setup may miss by at most this share of the core period on global routes,
# which read about 0.6 ns worse than the tree's estimate
NEARLY_MET = 0.05
CORE_PERIOD = 8.333

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("report")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--detailed", action="store_true",
                    help="gate of detailed routing: any overflow fails, listed or not")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Pending rows
# ----------------------------------------------------------------------------

# Project rows are a bare key and a reason; sign-off's keys hold a colon
pending = set()
for line in open(args.pending):
    match = re.match(r"^\s*(\w+)\s+\S", line)
    if match:
        pending.add(match.group(1))

failed = 0


def check(name, ok, detail):
    global failed
    listed = name in pending
    if ok and not listed:
        print(f"PASS {name}: {detail}")
    elif ok:
        failed += 1
        print(f"FAIL {name}: passes but stands in signoff/pending: {detail}")
    elif listed:
        print(f"MISS {name}: listed in signoff/pending: {detail}")
    else:
        failed += 1
        print(f"FAIL {name}: {detail}")


# ----------------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------------

# The router's congestion table ends in a Total line whose last field is the
# overflow in tracks. Repair reroutes incrementally after it, and each reroute
# states the overflow left, so the last of these lines counts.
log = open(args.log).read()
totals = list(re.finditer(r"^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)\s*$", log, re.M))
if not totals:
    print(f"FAIL: no congestion table in {args.log}")
    sys.exit(1)
usage, worst_h, worst_v, overflow = totals[-1].groups()
reroutes = list(re.finditer(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", log))
after = [match for match in reroutes if match.start() > totals[-1].start()]
if after:
    overflow = after[-1].group(2)
check("route_overflow", int(overflow) == 0,
      f"{overflow} tracks of overflow, {usage}% of the tracks used "
      f"(worst edge {worst_h} horizontal, {worst_v} vertical)")

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

report = open(args.report).read()
slack = re.search(r"^worst slack max (-?[\d.]+)", report, re.M)
hold = re.search(r"^worst slack min (-?[\d.]+)", report, re.M)
if not slack or not hold:
    print(f"FAIL: no worst slack in {args.report}")
    sys.exit(1)
check("route_setup_slack", float(slack.group(1)) >= -NEARLY_MET * CORE_PERIOD,
      f"worst setup slack {slack.group(1)} ns at the slow corner, at least "
      f"{-NEARLY_MET * CORE_PERIOD:.3f} ns ({NEARLY_MET:.0%} of the period); worst hold slack {hold.group(1)} ns")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if failed:
    print(f"global route: {failed} checks failed")
    sys.exit(1)

# Detailed routing of an overflowing global route only wastes the run
if args.detailed and int(overflow) != 0:
    print(f"FAIL: {overflow} tracks of overflow, so detailed routing is not started")
    sys.exit(1)
print("global route: no miss outside signoff/pending")
