#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# miswire_bypass.py : a bad input for the test-mode equivalence check
# ----------------------------------------------------------------------------
"""Copy a final netlist with the receiver's reset bypass miswired.

The functional patch (F3) feeds the test bypass mux of the receiver's reset
synchronizer (eco1_cell_2, input A1) from the AND of rst_rx_n and rst_core_n
(eco1_cell_1). The copy feeds it from the AND's first input alone, as before
the patch, which test_mode at 0 cannot see.
"""

import re
import sys


def pins(text, cell):
    match = re.search(r"\bsg13g2_\w+\s+%s\s*\((.*?)\);" % re.escape(cell), text, re.S)
    if not match:
        sys.exit(f"miswire_bypass.py: no cell {cell}")
    return match, dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: miswire_bypass.py IN.v OUT.v")
    text = open(sys.argv[1]).read()
    _, gate = pins(text, "eco1_cell_1")
    mux_match, mux = pins(text, "eco1_cell_2")
    if "A1" not in mux or "A" not in gate:
        sys.exit("miswire_bypass.py: the bypass mux or the AND lacks its pins")
    old = mux["A1"].strip()
    new = gate["A"].strip()
    if old == new:
        sys.exit("miswire_bypass.py: the bypass already takes the AND's input")
    body = mux_match.group(1).replace(f".A1({mux['A1']})", f".A1({gate['A']})", 1)
    text = text[:mux_match.start(1)] + body + text[mux_match.end(1):]
    open(sys.argv[2], "w").write(text)
    print(f"miswire_bypass.py: eco1_cell_2/A1 moved from {old} to {new}")


if __name__ == "__main__":
    main()
