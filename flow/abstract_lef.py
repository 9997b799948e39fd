#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_lef.py : obstructions of the abstract and its pin rules
# ----------------------------------------------------------------------------
"""Usage: abstract_lef.py ABSTRACT LEF

Writes LEF from the written ABSTRACT with one obstruction over the die on each
of Metal1 to Metal5 and none above, where the block has only its supply straps
(TopMetal1). A pin shape that crosses the die's edge is noted. Fails, writing nothing,
where a signal pin is off the north and south edges, off Metal2 and Metal4 or
outside its corridor (clk_core aside), where a supply pin has a shape off
TopMetal1, where anything is on TopMetal2, or where a block cannot be read.
"""
import re
import sys

BLOCKED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_LAYERS = {"Metal2", "Metal4"}
SUPPLY_LAYER = "TopMetal1"
CORRIDOR_UM = 100.0
OUTSIDE_CORRIDOR = {"clk_core"}


def shapes(body, where):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise ValueError(f"{where}: cannot read {line.strip()!r}")
            found.append((layer, *map(float, words[1:])))
    return found


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    failures = []

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not size or not obstruction:
        print(f"FAIL {source}: no SIZE or no OBS block")
        return 1
    width, height = float(size.group(1)), float(size.group(2))
    middle = width / 2

    # ----------------------------------------------------------------------------
    # Pins
    # ----------------------------------------------------------------------------

    edges = {"north": [], "south": []}
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S)
    if not pins:
        failures.append("no pins")
    supplies = set()
    for name, body in pins:
        use = re.search(r"^\s*USE (\w+)", body, re.M)
        try:
            found = shapes(body, f"pin {name}")
        except ValueError as error:
            failures.append(str(error))
            continue
        if not use or not found:
            failures.append(f"pin {name}: no USE or no shape")
            continue
        if use.group(1) in ("POWER", "GROUND"):
            supplies.add(use.group(1))
            failures += [f"pin {name}: supply shape on {layer}" for layer, *_ in found if layer != SUPPLY_LAYER]
            continue
        for layer, left, bottom, right, top in found:
            if bottom < 0 or top > height:
                print(f"NOTE pin {name}: shape ({left} {bottom}) ({right} {top}) crosses the die's edge")
            if layer not in SIGNAL_LAYERS:
                failures.append(f"pin {name}: on {layer}")
            if top >= height and bottom < height:
                edges["north"].append((left, right, name))
            elif bottom <= 0 and top > 0:
                edges["south"].append((left, right, name))
            else:
                failures.append(f"pin {name}: shape ({left} {bottom}) ({right} {top}) off the north and south edges")
    if supplies != {"POWER", "GROUND"}:
        failures.append("no power and ground pins")

    # One corridor on each edge: the north one west of the middle, the south one east
    for edge, side in (("north", -1), ("south", 1)):
        spans = [(left, right) for left, right, name in edges[edge] if name not in OUTSIDE_CORRIDOR]
        if not spans:
            failures.append(f"no pins on the {edge} edge")
            continue
        left, right = min(span[0] for span in spans), max(span[1] for span in spans)
        if right - left > CORRIDOR_UM or (left + right) / 2 * side < middle * side:
            failures.append(f"{edge} pins span {left} to {right} um, not a {CORRIDOR_UM:.0f} um corridor "
                            f"{'west' if side < 0 else 'east'} of {middle} um")
        else:
            print(f"{edge} corridor: {len(spans)} pin shapes from {left} to {right} um")

    # ----------------------------------------------------------------------------
    # Obstructions
    # ----------------------------------------------------------------------------

    try:
        layers = {layer for layer, *_ in shapes(obstruction.group(1), "OBS")}
    except ValueError as error:
        layers = set()
        failures.append(str(error))
    missing = [layer for layer in BLOCKED if layer not in layers]
    if missing:
        failures.append(f"the written abstract leaves {', '.join(missing)} open")
    blocks = "".join(f"    LAYER {layer} ;\n      RECT 0 0 {width:g} {height:g} ;\n" for layer in BLOCKED)
    result = text[:obstruction.start()] + f"  OBS\n{blocks}  END\n" + text[obstruction.end():]
    result = f"# Obstructions rewritten by flow/abstract_lef.py\n{result}"
    if "TopMetal2" in result:
        failures.append("shapes on TopMetal2")

    for failure in failures:
        print(f"FAIL {source}: {failure}")
    if failures:
        return 1
    with open(target, "w") as output:
        output.write(result)
    print(f"PASS {target}: {len(pins)} pins, obstructions on {', '.join(BLOCKED)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
