#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scale_coupling.py : a bad input for the glitch check
# ----------------------------------------------------------------------------
"""Copy a SPEF file with the coupling capacitances of one net scaled.

Only the coupling lines of the named net's own section change, so the copy
stands for a layout where that net runs beside much stronger neighbours.
Fails if the net is not found or has no coupling.
"""

import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: scale_coupling.py IN.spef NET FACTOR OUT.spef")
    source, net, factor, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    ids = set()
    scaled = 0
    inside = False
    in_cap = False
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        for line in spef:
            fields = line.split()
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and len(fields) == 2 and fields[0].startswith("*") and fields[1] == net:
                ids.add(fields[0])
            if line.startswith("*D_NET"):
                in_map = False
                inside = fields[1] in ids or fields[1] == net
            elif line.startswith("*CAP"):
                in_cap = inside
            elif line.startswith("*RES") or line.startswith("*END"):
                in_cap = False
            elif in_cap and len(fields) == 4:
                fields[3] = f"{float(fields[3]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            out.write(line)
    if not scaled:
        sys.exit(f"scale_coupling.py: no coupling of net {net} in {source}")
    print(f"scale_coupling.py: {scaled} couplings of {net} times {factor:g}")


if __name__ == "__main__":
    main()
