#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cone_patch.py : changed fan-in cones into a routed netlist
# ----------------------------------------------------------------------------
"""Usage: cone_patch.py NEW_SYNTH.v ROUTED.v PINS.txt EDITS.tcl

For each register pin that PINS.txt names (patterns with *, and a pin), the
structural hash of the pin's net in the new synthesis is compared with the
routed netlist's. Where they differ, the new cone is copied into the routed
netlist down to the nets that it already holds, and the pin is moved to it.
Where every sink of a buffered net changes alike, the net keeps its buffers
and gets the new driver. EDITS.tcl holds the edits as calls of the layout
script's procedures; the layout script places, sweeps and routes."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_cones import Netlist, REGISTER, TRANSPARENT, base_name, cell_functions, signatures  # noqa: E402

new_path, routed_path, pins_path, edits_path = sys.argv[1:5]
liberty = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")

# Nets are matched by their values on random patterns of the registers,
# ports and macro outputs. A net that is almost constant on them (a wide
# decode) is matched by its structure instead, to avoid a false match. The
# equivalence check of the result is the proof.
WIDTH = 4096
RARE = 64

# ----------------------------------------------------------------------------
# Netlists and hashes
# ----------------------------------------------------------------------------

new = Netlist(new_path)
routed = Netlist(routed_path)
new.hashes()
routed.hashes()
functions = cell_functions(liberty)
new_words = signatures(new, functions, WIDTH, "rev1")
routed_words = signatures(routed, functions, WIDTH, "rev1")
MASK = (1 << WIDTH) - 1


def key(netlist, words, net):
    word = words.get(net)
    if word is not None and RARE <= bin(word).count("1") <= WIDTH - RARE:
        return ("word", word)
    return ("structure", netlist.hash.get(net, "undriven:" + net))


new.key = {net: key(new, new_words, net) for net in new.hash}
routed.key = {net: key(routed, routed_words, net) for net in routed.hash}

by_hash = {}
for net, value in routed.key.items():
    by_hash.setdefault(value, []).append(net)

routed_registers = {}
for name, (master, pins) in routed.instances.items():
    if REGISTER.match(master):
        routed_registers[base_name(name)] = name

# ----------------------------------------------------------------------------
# Register pins in scope
# ----------------------------------------------------------------------------

patterns = []
for line in open(pins_path):
    line = line.split("#", 1)[0].strip()
    if line:
        pattern, pin = line.split()
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        patterns.append((expression, pin))

changes = []      # (routed instance, pin, new hash, new net)
unchanged = 0
for name, (master, pins) in sorted(new.instances.items()):
    if not REGISTER.match(master):
        continue
    base = base_name(name).lstrip("\\").rstrip()
    for pattern, pin in patterns:
        if not pattern.match(base) or pin not in pins:
            continue
        key = base_name(name)
        if key not in routed_registers:
            sys.exit(f"cone_patch: register {base} of the new synthesis is not in the routed netlist")
        routed_name = routed_registers[key]
        routed_net = routed.instances[routed_name][1][pin][0]
        new_net = pins[pin][0]
        if new.key[new_net] == routed.key.get(routed_net):
            unchanged += 1
        else:
            changes.append((routed_name, pin, new.key[new_net], new_net))

if not changes:
    sys.exit("cone_patch: no register pin in scope differs; the patch and the scope disagree")

# ----------------------------------------------------------------------------
# Roots: a buffered net whose sinks all change alike keeps its buffers
# ----------------------------------------------------------------------------

def odb(name):
    """Name as the layout database holds it, without the Verilog escape."""
    return name[1:].rstrip() if name.startswith("\\") else name


def root_of(netlist, net):
    """First net up a chain of buffers."""
    while True:
        instance, pin = netlist.driver.get(net, (None, None))
        if instance is None or not TRANSPARENT.match(netlist.instances[instance][0]):
            return net
        net = netlist.instances[instance][1]["A"][0]


def sinks_of(netlist, net):
    """Pins that a net reaches through buffers."""
    result = []
    stack = [net]
    while stack:
        current = stack.pop()
        for instance, pin in netlist.loads.get(current, []):
            master, pins = netlist.instances[instance]
            if TRANSPARENT.match(master):
                stack.extend(n for p, nets in pins.items() if p in ("X",) for n in nets)
            else:
                result.append((instance, pin))
    return result


wanted = {(instance, pin): value for instance, pin, value, _ in changes}
source_net = {value: net for _, _, value, net in changes}
redriven = {}     # routed root net -> new hash
single = []       # (instance, pin, new hash)
for instance, pin, value, _ in changes:
    root = root_of(routed, routed.instances[instance][1][pin][0])
    if root in redriven:
        continue
    sinks = sinks_of(routed, root)
    if root not in routed.outputs and sinks and all(wanted.get(s) == value for s in sinks):
        redriven[root] = value
    else:
        single.append((instance, pin, value))

# ----------------------------------------------------------------------------
# Copy of the new cones
# ----------------------------------------------------------------------------

lines = []
made = {}
counter = {"cell": 0, "net": 0}
added_cells = []


def materialise(net, output_net=None):
    """A routed net that carries the new netlist's net, made where missing."""
    value = new.key[net]
    if output_net is None:
        if value in made:
            return made[value]
        if value[1] in ("tiehi", "tielo"):
            return "{" + value[1] + "}"
        if value in by_hash:
            return "{" + " ".join(odb(n) for n in by_hash[value][:16]) + "}"
        complement = ("word", value[1] ^ MASK) if value[0] == "word" else None
        if complement in by_hash:
            counter["cell"] += 1
            counter["net"] += 1
            cell = f"eco1_cell_{counter['cell']}"
            output_net = f"eco1_net_{counter['net']}"
            added_cells.append((cell, "sg13g2_inv_1"))
            lines.append(f"eco_cell {cell} sg13g2_inv_1")
            lines.append(f"eco_net {output_net}")
            lines.append(f"eco_connect {cell} Y {{{output_net}}}")
            lines.append(f"eco_connect_near {cell} A {{{' '.join(odb(n) for n in by_hash[complement][:16])}}}")
            made[value] = "{" + output_net + "}"
            return made[value]
    instance, pin = new.driver[net]
    if instance is None or REGISTER.match(new.instances[instance][0]):
        sys.exit(f"cone_patch: {net} reaches a port or register that the routed netlist lacks")
    master, pins = new.instances[instance]
    if TRANSPARENT.match(master):
        return materialise(pins["A"][0], output_net)
    inputs = {p: materialise(nets[0]) for p, nets in pins.items() if not new.is_output(master, p)}
    counter["cell"] += 1
    cell = f"eco1_cell_{counter['cell']}"
    added_cells.append((cell, master))
    lines.append(f"eco_cell {cell} {master}")
    if output_net is None:
        counter["net"] += 1
        output_net = f"eco1_net_{counter['net']}"
        lines.append(f"eco_net {output_net}")
        made[value] = "{" + output_net + "}"
    else:
        lines.append(f"eco_free_net {{{odb(output_net)}}}")
    output_pin = [p for p in pins if new.is_output(master, p)][0]
    lines.append(f"eco_connect {cell} {output_pin} {{{odb(output_net)}}}")
    for p, candidates in inputs.items():
        if candidates in made.values():
            lines.append(f"eco_connect {cell} {p} {candidates}")
        else:
            lines.append(f"eco_connect_near {cell} {p} {candidates}")
    return made.get(value, "{" + odb(output_net) + "}")


for root, value in sorted(redriven.items()):
    lines.append(f"# {odb(root)}: every sink takes the new cone, so the net is driven anew")
    materialise(source_net[value], root)

for instance, pin, value in single:
    candidates = materialise(source_net[value])
    lines.append(f"eco_disconnect {{{odb(instance)}}} {pin}")
    command = "eco_connect" if candidates in made.values() else "eco_connect_near"
    lines.append(f"{command} {{{odb(instance)}}} {pin} {candidates}")

with open(edits_path, "w") as out:
    out.write("# Generated by eco/cone_patch.py from the new synthesis and the routed netlist\n")
    out.write(f"# {len(changes)} register pins changed, {unchanged} in scope unchanged, "
              f"{len(redriven)} nets driven anew, {len(added_cells)} cells added\n")
    out.write("\n".join(lines) + "\n")

print(f"cone_patch: {len(changes)} register pins changed, {unchanged} in scope unchanged")
print(f"cone_patch: {len(redriven)} buffered nets driven anew, {len(single)} pins moved, {len(added_cells)} cells added")
for cell, master in added_cells:
    print(f"cone_patch: added {cell} {master}")
