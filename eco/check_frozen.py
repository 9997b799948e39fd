#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_frozen.py : macros, power grid and cell budget of an ECO
# ----------------------------------------------------------------------------
import argparse
import collections
import os
import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap)_")
TAP = re.compile(r"tap", re.IGNORECASE)
STANDARD = re.compile(r"^sg13g2_")
BUDGET_PERCENT = 2.0


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------

def entries(lines, section):
    """Yields each entry of a DEF section as its list of tokens."""
    start = re.compile(rf"^\s*{section}\s+(\d+)\s*;")
    end = re.compile(rf"^\s*END\s+{section}\b")
    inside = False
    declared = None
    tokens = []
    count = 0
    for number, line in lines:
        if not inside:
            found = start.match(line)
            if found:
                inside = True
                declared = int(found.group(1))
            continue
        if end.match(line):
            if tokens:
                raise Unreadable(f"line {number}: {section} ends inside an entry")
            if count != declared:
                raise Unreadable(f"{section} declares {declared} entries and holds {count}")
            return
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] != "-":
            raise Unreadable(f"line {number}: unparsed line in {section}: {line.strip()[:80]}")
        tokens.extend(words)
        if tokens[-1] == ";":
            count += 1
            yield number, tokens
            tokens = []
    raise Unreadable(f"no complete {section} section")


def read_def(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    with open(path) as handle:
        lines = list(enumerate(handle, 1))

    components = {}
    for number, tokens in entries(lines, "COMPONENTS"):
        if len(tokens) < 4:
            raise Unreadable(f"{path}:{number}: component without a master")
        name, master = tokens[1], tokens[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            if status in tokens:
                at = tokens.index(status)
                if status == "UNPLACED":
                    place = (status, None, None, None)
                elif tokens[at + 1] != "(" or tokens[at + 4] != ")":
                    raise Unreadable(f"{path}:{number}: unparsed placement of {name}")
                else:
                    place = (status, int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
                break
        if place is None:
            raise Unreadable(f"{path}:{number}: {name} has no placement")
        halo = tuple(tokens[tokens.index("HALO"):tokens.index("HALO") + 5]) if "HALO" in tokens else ()
        components[name] = (master,) + place + (halo,)

    special = {}
    for number, tokens in entries(lines, "SPECIALNETS"):
        text = " ".join(tokens[2:-1])
        # Each wire or via statement stands on its own, in any order
        parts = re.split(r"\s+(?=NEW\s)|\s+(?=\+\s+(?:ROUTED|FIXED|COVER|SHIELD)\s)", text)
        special[tokens[1]] = collections.Counter(part.strip() for part in parts)
    if not special:
        raise Unreadable(f"{path}: no special nets")
    return components, special


# ----------------------------------------------------------------------------
# Sequential cells of the library
# ----------------------------------------------------------------------------

def sequential_cells(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such Liberty file")
    cells = set()
    current = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                current = found.group(1)
            elif current and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                cells.add(current)
    if not cells:
        raise Unreadable(f"{path}: no sequential cell found")
    return cells


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def counted(components):
    return {name: entry for name, entry in components.items()
            if not FILL.match(entry[0]) and not TAP.search(entry[0])}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the frozen database")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--liberty", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
        "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--percent", type=float, default=BUDGET_PERCENT,
                        help="instances that may be added or moved, in percent of the start's")
    options = parser.parse_args()

    try:
        start_cells, start_grid = read_def(options.start)
        final_cells, final_grid = read_def(options.final)
        sequential = sequential_cells(options.liberty)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"FAIL: cannot read the inputs: {error}")
        return 1

    failures = []

    # Macros: name, master, status, place, orientation and halo
    def macros(cells):
        return {name: entry for name, entry in cells.items()
                if not STANDARD.match(entry[0]) or entry[1] in ("FIXED", "COVER")}
    start_macros, final_macros = macros(start_cells), macros(final_cells)
    if not start_macros:
        failures.append("the start holds no macro")
    for name in sorted(set(start_macros) | set(final_macros)):
        if start_macros.get(name) != final_macros.get(name):
            failures.append(f"macro {name}: {start_macros.get(name)} became {final_macros.get(name)}")
    print(f"macros: {len(start_macros)} in the start, {len(final_macros)} after the ECO")

    # Power grid: every special net's connections, wires and vias
    for net in sorted(set(start_grid) | set(final_grid)):
        before, after = start_grid.get(net), final_grid.get(net)
        if before is None or after is None:
            failures.append(f"special net {net} is only in one of the layouts")
            continue
        lost, gained = before - after, after - before
        if lost or gained:
            example = next(iter(lost or gained))
            failures.append(f"special net {net}: {sum(lost.values())} statements lost and "
                            f"{sum(gained.values())} gained, such as '{example[:100]}'")
    statements = sum(sum(counter.values()) for counter in start_grid.values())
    print(f"power grid: {len(start_grid)} special nets, {statements} wire and via statements")

    # Budget: added and moved instances, fill and taps apart
    start_counted, final_counted = counted(start_cells), counted(final_cells)
    added = [name for name in final_counted if name not in start_counted]
    removed = [name for name in start_counted if name not in final_counted]
    moved = [name for name in final_counted if name in start_counted
             and final_counted[name][1:5] != start_counted[name][1:5]]
    resized = [name for name in final_counted if name in start_counted
               and final_counted[name][0] != start_counted[name][0]]
    budget = int(len(start_counted) * options.percent / 100.0)
    print(f"instances: {len(start_counted)} in the start (fill and taps apart), "
          f"{len(added)} added, {len(moved)} moved, {len(resized)} resized, {len(removed)} removed")
    print(f"budget: {len(added) + len(moved)} added or moved of {budget} ({options.percent:g}%)")
    if len(added) + len(moved) > budget:
        failures.append(f"{len(added) + len(moved)} instances added or moved, over the {budget} allowed")

    # Registers: none new, by name and by count
    start_flops = {name for name, entry in start_cells.items() if entry[0] in sequential}
    final_flops = {name for name, entry in final_cells.items() if entry[0] in sequential}
    print(f"registers and latches: {len(start_flops)} in the start, {len(final_flops)} after the ECO")
    new_flops = sorted(final_flops - start_flops)
    if new_flops:
        failures.append(f"{len(new_flops)} new registers or latches, such as {new_flops[0]}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: macros, power grid, budget and registers as frozen")
    return 0


if __name__ == "__main__":
    sys.exit(main())
