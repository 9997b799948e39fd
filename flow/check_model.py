#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_model.py : timing model against the layout's port paths
# ----------------------------------------------------------------------------
"""Usage: check_model.py MODEL REPORT SDC [--input CLOCK:PORT]... [--output CLOCK:PORT]...
                        [--clock NAME]... [--tolerance NS]

Holds the Liberty model MODEL to REPORT, the worst port paths and clock
latency that flow/port_report.tcl wrote for the same layout and corner. Each
port that a PORT glob matches in either file must be in both. An input's
setup and hold against CLOCK, an output's clock-to-output from CLOCK at both
edges and delays, and each clock's least and greatest insertion delay must
agree within the tolerance. The model's clock-to-output and clock tree delays
are nominal, so they are scaled by the derates of SDC, which also gives the
output load. A missing file, arc or path and a line that cannot be read fail.
"""
import argparse
import bisect
import re
import sys


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            found.append((word, text.count("\n", 0, position) + 1))
        position = match.end()
    return found


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_group(words, index, path, kind, arguments):
    group = Group(kind, arguments)
    while True:
        if index >= len(words):
            raise Unreadable(f"{path}: group {kind} ({', '.join(arguments)}) is not closed")
        word, line = words[index]
        if word == "}":
            return group, index + 1
        if word in "(){}:;,":
            raise Unreadable(f"{path}:{line}: unexpected {word!r}")
        following = words[index + 1][0] if index + 1 < len(words) else ""
        if following == ":":
            if index + 3 >= len(words) or words[index + 3][0] != ";":
                raise Unreadable(f"{path}:{line}: attribute {word} does not end with ';'")
            group.attributes.setdefault(word, []).append(unquote(words[index + 2][0]))
            index += 4
        elif following == "(":
            values = []
            index += 2
            while index < len(words) and words[index][0] != ")":
                if words[index][0] != ",":
                    values.append(unquote(words[index][0]))
                index += 1
            if index >= len(words):
                raise Unreadable(f"{path}:{line}: {word} ( is not closed")
            index += 1
            closing = words[index][0] if index < len(words) else ""
            if closing == "{":
                child, index = parse_group(words, index + 1, path, word, values)
                group.groups.append(child)
            elif closing == ";":
                group.attributes.setdefault(word, []).append(values)
                index += 1
            else:
                raise Unreadable(f"{path}:{line}: {word} (...) is followed by {closing!r}")
        else:
            raise Unreadable(f"{path}:{line}: cannot read statement at {word!r}")


def read_liberty(path):
    words = tokens(open(path).read(), path)
    if len(words) < 4 or words[0][0] != "library" or words[1][0] != "(":
        raise Unreadable(f"{path}: no library group")
    library, index = parse_group(words + [("}", 0)], 0, path, "file", [])
    if index != len(words) + 1:
        raise Unreadable(f"{path}:{words[index][1]}: text after the library group")
    return library.children("library")[0]


def numbers(text):
    try:
        return [float(word) for word in str(text).replace('"', "").split(",") if word.strip()]
    except ValueError:
        raise Unreadable(f"not a list of numbers: {str(text)[:40]!r}")


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


class Model:
    def __init__(self, path):
        library = read_liberty(path)
        self.templates = {}
        for template in library.children("lu_table_template"):
            self.templates[template.arguments[0]] = template
        cells = library.children("cell")
        if len(cells) != 1:
            raise Unreadable(f"{path}: {len(cells)} cells, not one")
        self.pins = {}
        for group in cells[0].groups:
            members = group.children("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
            for pin in members:
                self.pins[pin.arguments[0]] = pin
        self.path = path

    def table(self, group, point):
        name = group.arguments[0] if group.arguments else "scalar"
        values = [numbers(row) for row in group.attributes.get("values", [[]])[0]]
        if not values or not values[0]:
            raise Unreadable(f"{self.path}: table {group.kind} has no values")
        if name == "scalar":
            return values[0][0]
        template = self.templates.get(name)
        if template is None:
            raise Unreadable(f"{self.path}: table {group.kind} names no known template {name}")
        axes = []
        for number in (1, 2):
            variable = template.value(f"variable_{number}")
            if variable is None:
                break
            index = group.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            if variable not in point:
                raise Unreadable(f"{self.path}: table {group.kind} is indexed by {variable}")
            axes.append((numbers(index[0][0]), point[variable]))
        if len(axes) == 1:
            row = values[0] if len(values) == 1 else [row[0] for row in values]
            return interpolate(axes[0][0], row, axes[0][1])
        first, second = axes
        column = [interpolate(second[0], row, second[1]) for row in values]
        return interpolate(first[0], column, first[1])

    def arcs(self, pin, related, kind):
        found = []
        for timing in self.pins[pin].children("timing"):
            if timing.value("timing_type") == kind and timing.value("related_pin", "") == related:
                found.append(timing)
        return found


# ----------------------------------------------------------------------------
# Port report
# ----------------------------------------------------------------------------

ROW = re.compile(r"^\s*(-?\d+\.\d+)(?:\s+(-?\d+\.\d+))?\s+(?:([\^v])\s+)?(\S.*?)\s*$")


def read_report(path):
    paths = {}
    latency = {}
    block = None
    lines = [line for line in open(path).read().splitlines() if not line.startswith("#")]
    if not lines or not lines[0].startswith("corner "):
        raise Unreadable(f"{path}: no corner line")
    section = None
    for number, line in enumerate(lines[1:], 2):
        head = re.match(r"^port (\S+) (rise|fall) (max|min)$", line)
        if head:
            block = {"rows": [], "text": [], "line": number}
            paths[head.groups()] = block
            section = "path"
            continue
        if line == "latency":
            section = "latency"
            clock = None
            continue
        if section == "path":
            block["text"].append(line)
            row = ROW.match(line)
            if row:
                first, second, mark, description = row.groups()
                delay, time = (float(first), float(second)) if second else (None, float(first))
                block["rows"].append((delay, time, mark, description))
        elif section == "latency":
            found = re.match(r"^Clock (\S+)$", line)
            if found:
                clock = found.group(1)
                continue
            found = re.match(r"^(rise|fall) -> (rise|fall)$", line)
            if found:
                edge = found.group(1)
                continue
            found = re.match(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+latency$", line)
            if found and clock:
                latency[(clock, edge)] = (float(found.group(1)), float(found.group(2)))
    return paths, latency


def path_figures(block, port, direction, path_type):
    text = "\n".join(block["text"])
    if "No paths found." in text:
        return None
    if text.count("Startpoint:") != 1:
        raise Unreadable(f"line {block['line']}: {text.count('Startpoint:')} paths in one block")
    if f"Path Type: {path_type}" not in text:
        raise Unreadable(f"line {block['line']}: no 'Path Type: {path_type}'")
    rows = block["rows"]
    arrival = [index for index, row in enumerate(rows) if row[3] == "data arrival time"]
    if not arrival:
        raise Unreadable(f"line {block['line']}: no data arrival time")
    launch, capture = rows[:arrival[0] + 1], rows[arrival[0] + 1:]
    found = {"arrival": rows[arrival[0]][1]}
    pin = [row for row in launch if row[3] == f"{port} ({'in' if direction == 'input' else 'out'})"]
    if len(pin) != 1:
        raise Unreadable(f"line {block['line']}: port {port} not on the path")
    found["port_time"], found["mark"] = pin[0][1], pin[0][2]
    edges = [re.match(r"clock (\S+) \((rise|fall) edge\)", row[3]) for row in (launch[0], capture[0] if capture else launch[0])]
    if not all(edges):
        raise Unreadable(f"line {block['line']}: no clock edge at the start of each half")
    found["launch"] = (edges[0].group(1), edges[0].group(2), launch[0][1])
    found["capture"] = (edges[1].group(1), edges[1].group(2))
    for row in capture:
        if row[3] == "clock network delay (propagated)":
            found["latency"] = row[0]
        elif row[3] in ("library setup time", "library hold time"):
            found["check"] = row[0]
        elif row[3] == "clock network delay (ideal)":
            raise Unreadable(f"line {block['line']}: ideal clock at the capture")
    return found


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def read_sdc(path):
    derates = {}
    load = None
    for line in open(path):
        found = re.match(r"^set_timing_derate\s+-(early|late)\s+(\S+)\s+-(cell_delay|net_delay)\s*$", line)
        if found:
            derates[(found.group(1), found.group(3))] = float(found.group(2))
        found = re.match(r"^set_load\s+(\S+)\s+\[all_outputs\]\s*$", line)
        if found:
            load = float(found.group(1))
    for side in ("early", "late"):
        cell, net = derates.get((side, "cell_delay")), derates.get((side, "net_delay"))
        if cell is None or net is None or cell != net:
            raise Unreadable(f"{path}: needs one {side} derate for cells and nets alike")
    if load is None:
        raise Unreadable(f"{path}: no set_load on all outputs")
    return derates[("early", "cell_delay")], derates[("late", "cell_delay")], load


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def matches(pattern, name):
    """A glob whose only wildcard is '*', since bus bits hold brackets"""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


KINDS = {("input", "max"): "setup", ("input", "min"): "hold",
         ("output", "max"): "late clock-to-output", ("output", "min"): "early clock-to-output"}


def input_arc(model, port, clock, edge, kind, figures):
    """Setup or hold of the model and of the path, at ideal slews"""
    capture_clock, capture_edge = figures["capture"]
    if capture_clock != clock or "latency" not in figures or "check" not in figures:
        raise Unreadable(f"the path ends at {capture_clock}, or lacks its latency or check")
    data = figures["arrival"] - figures["port_time"]
    if kind == "setup":
        reported = data - figures["latency"] - figures["check"]
    else:
        reported = figures["latency"] + figures["check"] - data
    timing_type = f"{kind}_{'rising' if capture_edge == 'rise' else 'falling'}"
    groups = model.arcs(port, clock, timing_type)
    if len(groups) != 1:
        raise Unreadable(f"{len(groups)} {timing_type} arcs in the model")
    tables = groups[0].children(f"{edge}_constraint")
    if len(tables) != 1:
        raise Unreadable(f"no {edge}_constraint in the model")
    modelled = model.table(tables[0], {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
    return modelled, reported


def output_arc(model, port, clock, edge, path_type, figures, load, derate):
    """Clock-to-output of the model, derated, and of the path, at the SDC's load"""
    launch_clock, launch_edge, launch_time = figures["launch"]
    if launch_clock != clock:
        raise Unreadable(f"the path starts at {launch_clock}")
    reported = figures["arrival"] - launch_time
    timing_type = "rising_edge" if launch_edge == "rise" else "falling_edge"
    groups = model.arcs(port, clock, timing_type)
    # The model keeps the early delays in a second timing group, marked with
    # an sdf_cond
    marked = [group for group in groups if group.value("sdf_cond") is not None]
    plain = [group for group in groups if group.value("sdf_cond") is None]
    chosen = plain if path_type == "max" or not marked else marked
    if len(chosen) != 1:
        raise Unreadable(f"{len(groups)} {timing_type} arcs in the model")
    tables = chosen[0].children(f"cell_{edge}")
    if len(tables) != 1:
        raise Unreadable(f"no cell_{edge} in the model")
    capacitance = float(model.pins[port].value("capacitance", "0"))
    nominal = model.table(tables[0], {"input_net_transition": 0.0, "total_output_net_capacitance": capacitance + load})
    return nominal * derate, reported


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("report")
    parser.add_argument("sdc")
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--tolerance", type=float, default=0.010)
    arguments = parser.parse_args()

    try:
        early, late, load = read_sdc(arguments.sdc)
        model = Model(arguments.model)
        paths, latency = read_report(arguments.report)
    except OSError as error:
        print(f"FAIL {error.filename}: {error.strerror}")
        return 1
    except (Unreadable, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    summary = {}

    def compare(kind, pattern, arc, modelled, reported):
        difference = modelled - reported
        entry = summary.setdefault((kind, pattern), [0, 0.0, "", reported, reported])
        entry[0] += 1
        if abs(difference) >= abs(entry[1]):
            entry[1], entry[2] = difference, arc
        entry[3], entry[4] = min(entry[3], reported), max(entry[4], reported)
        if abs(difference) > arguments.tolerance:
            failures.append(f"{kind} {arc}: model {modelled:.4f} ns, layout {reported:.4f} ns ({difference:+.4f})")

    report_ports = {port for port, edge, path_type in paths}
    for direction, entries in (("input", arguments.input), ("output", arguments.output)):
        for entry in entries:
            clock, pattern = entry.split(":", 1)
            ports = sorted(port for port in report_ports | set(model.pins) if matches(pattern, port))
            if not ports:
                failures.append(f"{pattern}: no port matches")
                continue
            for port in ports:
                if port not in model.pins or port not in report_ports:
                    failures.append(f"{port}: not in both {arguments.model} and {arguments.report}")
                    continue
                for edge in ("rise", "fall"):
                    for path_type in ("max", "min"):
                        kind = KINDS[(direction, path_type)]
                        arc = f"{port} {edge} {'to' if direction == 'input' else 'from'} {clock}"
                        block = paths.get((port, edge, path_type))
                        try:
                            figures = path_figures(block, port, direction, path_type) if block else None
                            if figures is None:
                                raise Unreadable(f"no path in {arguments.report}")
                            if figures["mark"] != ("^" if edge == "rise" else "v"):
                                raise Unreadable(f"the path's port does not {edge}")
                            if direction == "input":
                                modelled, reported = input_arc(model, port, clock, edge, kind, figures)
                            else:
                                modelled, reported = output_arc(model, port, clock, edge, path_type, figures,
                                                                load, early if path_type == "min" else late)
                        except Unreadable as error:
                            failures.append(f"{kind} {arc}: {error}")
                            continue
                        compare(kind, f"{pattern} ({clock})", arc, modelled, reported)

    for clock in arguments.clock:
        if clock not in model.pins:
            failures.append(f"{clock}: no pin in {arguments.model}")
            continue
        for edge in ("rise", "fall"):
            if (clock, edge) not in latency:
                failures.append(f"clock latency {clock} {edge}: not in {arguments.report}")
                continue
            for side, column, derate in (("min", 0, early), ("max", 1, late)):
                groups = model.arcs(clock, "", f"{side}_clock_tree_path")
                tables = groups[0].children(f"cell_{edge}") if len(groups) == 1 else []
                if len(tables) != 1:
                    failures.append(f"clock latency {clock} {edge}: no {side}_clock_tree_path cell_{edge} in the model")
                    continue
                try:
                    modelled = model.table(tables[0], {"input_net_transition": 0.0}) * derate
                except Unreadable as error:
                    failures.append(f"clock latency {clock}: {error}")
                    continue
                compare(f"{side} clock latency", clock, f"{clock} {edge}", modelled, latency[(clock, edge)][column])

    # ----------------------------------------------------------------------------
    # Verdict
    # ----------------------------------------------------------------------------

    print(f"{'check':22s} {'ports':24s} {'arcs':>4s}  {'layout, ns':>15s}  {'worst model - layout'}")
    for (kind, pattern), (count, worst, arc, least, most) in sorted(summary.items()):
        print(f"{kind:22s} {pattern:24s} {count:4d}  {least:7.4f} {most:7.4f}  {worst:+.4f} ns ({arc})")
    for failure in failures:
        print(f"FAIL {failure}")
    count = sum(entry[0] for entry in summary.values())
    if failures or not count:
        print(f"FAIL {arguments.model}: {len(failures)} failures, {count} arcs compared")
        return 1
    print(f"PASS {arguments.model}: {count} arcs within {arguments.tolerance:.3f} ns of {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
