#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# glitch_check.py : coupling noise on asynchronous resets and clock trees
# ----------------------------------------------------------------------------
"""Bound the glitch that switching neighbours can put on each victim net.

Inputs: the victim and driver tables of flow/glitch_nets.tcl, the extracted
parasitics of the fast corner (coupling capacitances by pairs of nodes) and
the fast corner's standard-cell Liberty.

For each victim net the peak noise, as a fraction of the supply, is bounded
twice and the smaller bound is taken:
  - resistive (Devgan's bound): every aggressor k ramps the full supply in
    slew_k / 0.8 (the slew is read from 10% to 90%), so it injects
    I_k = Cc_k * 0.8 * VDD / slew_k into the victim at its coupling node; the
    victim's holding driver (R_drv) and the wire from the driver to that node
    (R_k) carry it: V / VDD <= sum_k (R_drv + R_k) * Cc_k * 0.8 / slew_k
  - charge sharing: V / VDD <= sum_k Cc_k / (sum_k Cc_k + Cground)
Pin capacitances are left out of the second bound, which makes it larger.
R_drv is the slope of the driver's delay table over load at the smallest input
slew, divided by ln 2, the larger of rise and fall over all its arcs; an input
port is held by the driving cell that the constraints name. An aggressor
whose driver has no timed slew in func takes the smallest slew timed for its
driver's cell, or the smallest of all if that cell has none; an aggressor
held by a tie cell is quiet. Nets held by tie cells are listed and not judged,
since tie cells have no timing tables.

Exit 0 only if every judged net is within the bound; a missing net, an
unreadable line or a driver without tables fails.
"""

import argparse
import math
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL glitch check: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty: holding resistance of each driver cell and pin
# ----------------------------------------------------------------------------

def liberty_resistance(path, cells):
    """Return {(cell, pin): ohms} for the cells asked for."""
    text = open(path).read()
    units = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
    cap_unit = re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)', text)
    if not units or units.group(1) != "ns" or not cap_unit or cap_unit.group(1).lower() != "pf":
        fail(f"{path}: expected time in ns and capacitance in pF")
    templates = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}', text, re.S):
        variables = dict(re.findall(r'variable_(\d)\s*:\s*(\w+)', match.group(2)))
        templates[match.group(1)] = variables
    result = {}
    for cell in cells:
        start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
        if not start:
            continue
        body = block(text, start.end() - 1)
        for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = block(body, pin_match.end() - 1)
            if not re.search(r'direction\s*:\s*"?output', pin_body):
                continue
            ohms = []
            for table in re.finditer(r'\b(cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{', pin_body):
                table_body = block(pin_body, table.end() - 1)
                variables = templates.get(table.group(2), {})
                index_1 = numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', table_body))
                index_2 = numbers(re.search(r'index_2\s*\(\s*"([^"]*)"', table_body))
                rows = [numbers_of(row) for row in re.findall(r'"([^"]*)"',
                        re.search(r'values\s*\((.*?)\)\s*;', table_body, re.S).group(1))]
                if variables.get("1") == "total_output_net_capacitance":
                    loads, first = index_1, [row[0] for row in rows]
                elif variables.get("2") == "total_output_net_capacitance":
                    loads, first = index_2, rows[0]
                else:
                    fail(f"{cell}/{pin_match.group(1)}: table {table.group(2)} has no load axis")
                if len(loads) < 2 or len(first) != len(loads):
                    fail(f"{cell}/{pin_match.group(1)}: table {table.group(2)} cannot be read")
                slope = (first[-1] - first[0]) / (loads[-1] - loads[0])
                ohms.append(slope / math.log(2) * 1000.0)
            if ohms:
                result[(cell, pin_match.group(1))] = max(ohms)
    return result


def block(text, brace):
    """Text inside the braces that open at index brace."""
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    fail("Liberty: unbalanced braces")


def numbers(match):
    if not match:
        return []
    return numbers_of(match.group(1))


def numbers_of(text):
    return [float(value) for value in text.replace(",", " ").split()]


# ----------------------------------------------------------------------------
# Parasitics of the victims
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_spef(path, victims):
    """Return (per victim: conn, ground, couplings, resistors), net of each
    instance pin, and the net of each name map entry."""
    name_map = {}
    c_scale = None
    nets = {}
    pin_net = {}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            line = line.strip()
            if not line:
                continue
            if line.startswith("*C_UNIT"):
                parts = line.split()
                scale = {"PF": 1.0, "FF": 1e-3}.get(parts[2].upper())
                if scale is None:
                    fail(f"{path}: unknown capacitance unit {parts[2]}")
                c_scale = float(parts[1]) * scale
                continue
            if line.startswith("*R_UNIT"):
                parts = line.split()
                if parts[1:] != ["1", "OHM"]:
                    fail(f"{path}: resistance unit {' '.join(parts[1:])} is not 1 OHM")
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map" and line.startswith("*") and not line.startswith("*D_NET") \
                    and not line.startswith("*PORTS"):
                key, _, value = line.partition(" ")
                name_map[key] = value.strip()
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                parts = line.split()
                name = plain(name_map.get(parts[1], parts[1]))
                current = {"id": parts[1], "conn": [], "ground": 0.0, "couplings": [], "res": []} \
                    if name in victims else None
                if current is not None:
                    nets[name] = current
                net_name = name
                section = "net"
                continue
            if section != "net":
                continue
            if line.startswith("*CONN"):
                part = "conn"
                continue
            if line.startswith("*CAP"):
                part = "cap"
                continue
            if line.startswith("*RES"):
                part = "res"
                continue
            if line.startswith("*END"):
                current = None
                part = None
                continue
            fields = line.split()
            if part == "conn":
                if fields[0] == "*I":
                    pin_net[fields[1]] = net_name
                if current is not None:
                    current["conn"].append(fields)
            elif current is None:
                continue
            elif part == "cap":
                if len(fields) == 3:
                    current["ground"] += float(fields[2])
                elif len(fields) == 4:
                    current["couplings"].append((fields[1], fields[2], float(fields[3])))
                else:
                    fail(f"{path}: unreadable capacitance line '{line}'")
            elif part == "res":
                if len(fields) != 4:
                    fail(f"{path}: unreadable resistance line '{line}'")
                current["res"].append((fields[1], fields[2], float(fields[3])))
    if c_scale is None:
        fail(f"{path}: no *C_UNIT")
    return nets, pin_net, name_map, c_scale


def node_net(node, own_id, pin_net, name_map):
    """Net of a node of another net: *ID:k is an inner node of net ID or an
    instance pin; anything else is a port."""
    if node.startswith("*"):
        if node in pin_net:
            return plain(pin_net[node])
        key = node.split(":")[0]
        if key in name_map:
            return plain(name_map[key])
        return None
    return plain(node.split(":")[0])


def path_resistance(net):
    """Resistance from the driver node to every node of the net."""
    graph = defaultdict(list)
    for first, second, ohms in net["res"]:
        graph[first].append((second, ohms))
        graph[second].append((first, ohms))
    root = None
    for fields in net["conn"]:
        if fields[0] == "*I" and fields[2] == "O":
            root = fields[1]
        elif fields[0] == "*P" and fields[2] == "I":
            root = fields[1]
    if root is None:
        return None, {}
    distance = {root: 0.0}
    pending = [root]
    while pending:
        node = pending.pop()
        for other, ohms in graph[node]:
            if other not in distance:
                distance[other] = distance[node] + ohms
                pending.append(other)
    return root, distance


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("victims")
    parser.add_argument("drivers")
    parser.add_argument("spef")
    parser.add_argument("liberty")
    parser.add_argument("--bound", type=float, required=True, help="largest noise, as a share of the supply")
    parser.add_argument("--port-driver", required=True, help="CELL/PIN that drives each input port")
    parser.add_argument("--report", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--list", type=int, default=12, help="worst nets printed of each kind")
    args = parser.parse_args()

    victims = {}
    with open(args.victims) as table:
        header = table.readline().split("\t")
        if [field.strip() for field in header] != ["net", "kind"]:
            fail(f"{args.victims}: unexpected header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{args.victims}: unreadable line '{line.strip()}'")
            victims[plain(fields[0])] = fields[1]
    if not victims:
        fail(f"{args.victims}: no victim nets")

    drivers = {}
    cell_slews = defaultdict(list)
    with open(args.drivers) as table:
        header = [field.strip() for field in table.readline().split("\t")]
        if header != ["net", "driver", "cell", "pin", "slew_ns"]:
            fail(f"{args.drivers}: unexpected header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{args.drivers}: unreadable line '{line.strip()}'")
            net, driver, cell, pin, slew = fields
            slew = None if slew == "-" else float(slew)
            drivers[plain(net)] = (driver, cell, pin, slew)
            if slew is not None:
                cell_slews[cell].append(slew)
    timed = [slew for slews in cell_slews.values() for slew in slews]
    if not timed:
        fail(f"{args.drivers}: no timed slew")
    least_slew = min(timed)
    cell_least = {cell: min(slews) for cell, slews in cell_slews.items()}

    port_cell, _, port_pin = args.port_driver.partition("/")
    cells = {cell for _, cell, _, _ in drivers.values() if cell not in ("port", "-")} | {port_cell}
    resistance = liberty_resistance(args.liberty, sorted(cells))

    judged = {name: kind for name, kind in victims.items() if kind in ("reset", "clock")}
    unjudged = {name: kind for name, kind in victims.items() if kind not in ("reset", "clock")}
    if any(kind not in ("tie",) for kind in unjudged.values()):
        fail("victim nets without a driver: " + " ".join(n for n, k in unjudged.items() if k != "tie")[:400])

    nets, pin_net, name_map, c_scale = read_spef(args.spef, set(judged))
    missing = sorted(set(judged) - set(nets))
    if missing:
        fail(f"{len(missing)} victim nets have no parasitics, first {missing[:5]}")

    results = []
    quiet_aggressors = 0
    estimated_aggressors = 0
    for name, kind in judged.items():
        net = nets[name]
        if name not in drivers:
            fail(f"{name}: no driver in {args.drivers}")
        driver, cell, pin, _ = drivers[name]
        key = (port_cell, port_pin) if cell == "port" else (cell, pin)
        if key not in resistance:
            fail(f"{name}: driver {cell}/{pin} has no delay tables")
        r_drv = resistance[key]
        root, distance = path_resistance(net)
        if root is None:
            fail(f"{name}: no driver node in the parasitics")
        ground = net["ground"] * c_scale
        coupling_total = 0.0
        devgan = 0.0
        weighted_wire = 0.0
        current_total = 0.0
        by_aggressor = defaultdict(float)
        for first, second, cap in net["couplings"]:
            cap *= c_scale
            if cap <= 0.0:
                continue
            own, other = (first, second) if first.startswith(net["id"] + ":") or first in distance else (second, first)
            aggressor = node_net(other, net["id"], pin_net, name_map)
            if aggressor is None or aggressor not in drivers:
                fail(f"{name}: coupling node {other} belongs to no known net")
            _, a_cell, _, a_slew = drivers[aggressor]
            if a_cell.startswith("sg13g2_tie"):
                quiet_aggressors += 1
                continue
            if a_slew is None:
                a_slew = cell_least.get(a_cell, least_slew)
                estimated_aggressors += 1
            coupling_total += cap
            r_wire = distance.get(own, max(distance.values()) if distance else 0.0)
            current = cap * 0.8 / (a_slew * 1000.0)
            devgan += (r_drv + r_wire) * current
            weighted_wire += r_wire * current
            current_total += current
            by_aggressor[aggressor] += cap
        sharing = coupling_total / (coupling_total + ground) if coupling_total + ground > 0 else 0.0
        noise = min(devgan, sharing)
        worst = max(by_aggressor.items(), key=lambda item: item[1]) if by_aggressor else ("-", 0.0)
        r_wire_mean = weighted_wire / current_total if current_total > 0 else 0.0
        results.append((noise, name, kind, cell, r_drv, ground, coupling_total, devgan, sharing, worst,
                        driver, r_wire_mean))

    results.sort(reverse=True)
    over = [result for result in results if result[0] > args.bound]
    with open(args.report, "w") as report:
        report.write("noise\tnet\tkind\tcell\tdriver\tr_drv_ohm\tr_wire_ohm\tground_pf\tcoupling_pf\t"
                     "resistive\tsharing\tworst_aggressor\tits_coupling_pf\n")
        for noise, name, kind, cell, r_drv, ground, coupling, devgan, sharing, worst, driver, r_wire in results:
            report.write(f"{noise:.4f}\t{name}\t{kind}\t{cell}\t{driver}\t{r_drv:.0f}\t{r_wire:.0f}\t{ground:.5f}\t"
                         f"{coupling:.5f}\t{devgan:.4f}\t{sharing:.4f}\t{worst[0]}\t{worst[1]:.5f}\n")

    label = f" {args.label}" if args.label else ""
    print(f"glitch check{label}: {len(judged)} nets judged ({sum(k == 'reset' for k in judged.values())} reset, "
          f"{sum(k == 'clock' for k in judged.values())} clock), {len(unjudged)} tie-cell nets not judged; "
          f"{estimated_aggressors} aggressor couplings with an estimated slew, {quiet_aggressors} to tie cells left out")
    for kind in ("reset", "clock"):
        ranked = [result for result in results if result[2] == kind]
        print(f"worst {kind} nets (noise as a share of the supply; resistive and charge-sharing bounds):")
        for noise, name, _, cell, r_drv, ground, coupling, devgan, sharing, worst, _, _ in ranked[:args.list]:
            print(f"  {noise:.3f}  {name:<40} {cell:<16} R {r_drv:6.0f} ohm  Cg {ground*1000:7.1f} fF  "
                  f"Cc {coupling*1000:6.1f} fF  ({devgan:.3f}, {sharing:.3f})  most from {worst[0]}")
    if over:
        nets = "net" if len(over) == 1 else "nets"
        print(f"FAIL glitch check{label}: {len(over)} {nets} over {args.bound:.2f} of the supply, worst "
              f"{over[0][0]:.3f} on {over[0][1]}")
        return 1
    print(f"PASS glitch check{label}: every judged net within {args.bound:.2f} of the supply "
          f"(worst {results[0][0]:.3f} on {results[0][1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
