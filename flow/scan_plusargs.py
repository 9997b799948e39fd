# ----------------------------------------------------------------------------
# scan_plusargs.py : chain lengths for the scan shift testbench
# ----------------------------------------------------------------------------
import sys

# Each flop line of the chain list adds one bit to its chain; lockup latches
# pass the bit on within the same cycle and add none.
lengths = {}
for line in open(sys.argv[1]):
    words = line.split()
    if words and words[0] == "flop":
        lengths[int(words[1])] = lengths.get(int(words[1]), 0) + 1
if sorted(lengths) != list(range(8)):
    sys.exit(f"chain list {sys.argv[1]} does not hold chains 0 to 7")
print(" ".join(f"+length{chain}={count}" for chain, count in sorted(lengths.items())))
