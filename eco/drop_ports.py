#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_ports.py : a copy of a flat netlist without some of its output ports
# ----------------------------------------------------------------------------
"""Copy a flat Verilog netlist with the named output ports made wires.

The equivalence check in test mode compares the final netlist with an RTL
whose scan outputs are tied low, while the netlist's carry the chains; both
sides leave them out. The port leaves the top module's port list and its
output declaration becomes a wire declaration, so its drivers stay. Fails if
a port is not an output of the top module.
"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py IN.v OUT.v PORT...")
    text = open(sys.argv[1]).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_ports.py: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    body_start = header.end()
    for name in sys.argv[3:]:
        if name not in ports:
            sys.exit(f"drop_ports.py: {name} is not a port of the top module")
        ports.remove(name)
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(name), re.M)
        match = declaration.search(text, body_start)
        if not match:
            sys.exit(f"drop_ports.py: {name} has no output declaration")
        text = text[:match.start()] + f"{match.group(1)}wire{match.group(2) or ''} {name};" + text[match.end():]
    text = text[:header.start(1)] + "\n    " + ",\n    ".join(ports) + text[header.end(1):]
    open(sys.argv[2], "w").write(text)
    print(f"drop_ports.py: {', '.join(sys.argv[3:])} left out of the ports of {sys.argv[2]}")


if __name__ == "__main__":
    main()
