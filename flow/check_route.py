# ----------------------------------------------------------------------------
# check_route.py : overflow and slack gate before detailed routing
# ----------------------------------------------------------------------------
import re
import sys

# Setup may miss by at most this share of the core period on global routes,
# which read about 0.6 ns worse than the tree's estimate
NEARLY_MET = 0.05
CORE_PERIOD = 8.333

# The router's final congestion table ends in a Total line whose last field
# is the overflow in tracks; detailed routing starts only when it is zero.
log = open(sys.argv[1]).read()
totals = re.findall(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)\s*$", log, re.M)
if not totals:
    print(f"FAIL: no congestion table in {sys.argv[1]}")
    sys.exit(1)
resource, demand, usage, worst_h, worst_v, overflow = totals[-1]
print(f"global route: {usage}% of the tracks used, overflow {overflow} tracks "
      f"(worst edge {worst_h} horizontal, {worst_v} vertical)")
failed = False
if int(overflow) != 0:
    print("FAIL: global routing overflows, so detailed routing is not started")
    failed = True

report = open(sys.argv[2]).read()
slack = re.search(r"^worst slack max (-?[\d.]+)", report, re.M)
hold = re.search(r"^worst slack min (-?[\d.]+)", report, re.M)
if not slack or not hold:
    print(f"FAIL: no worst slack in {sys.argv[2]}")
    sys.exit(1)
print(f"global route: worst setup slack {slack.group(1)} ns, worst hold slack {hold.group(1)} ns at the slow corner")
if float(slack.group(1)) < -NEARLY_MET * CORE_PERIOD:
    print(f"FAIL: setup misses by more than {NEARLY_MET:.0%} of the period")
    failed = True
if failed:
    sys.exit(1)
print("PASS: no overflow, and timing nearly met")
