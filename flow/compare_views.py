#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_views.py : two timing models of the block, arc by arc
# ----------------------------------------------------------------------------
"""Compare two Liberty timing models of the block arc by arc.

Every timing arc is keyed by its pin, related pin, timing type and its place
among the arcs of that key; each table of one model is compared value by
value with the same table of the other. The largest difference of each kind
of arc is printed with its pin. An arc or a table that only one model has,
or tables of different sizes, fail the comparison.
"""

import argparse
import re
import sys

KINDS = {
    "rising_edge": "clock-to-output",
    "falling_edge": "clock-to-output",
    "setup_rising": "setup and hold at the inputs",
    "hold_rising": "setup and hold at the inputs",
    "setup_falling": "setup and hold at the inputs",
    "hold_falling": "setup and hold at the inputs",
    "max_clock_tree_path": "clock tree path",
    "min_clock_tree_path": "clock tree path",
    "minimum_period": "minimum period",
    "min_pulse_width": "minimum pulse width",
}


def read_arcs(path):
    """Returns {(pin, related pin, timing type, index, table): [values]}."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ValueError(str(error))
    arcs = {}
    counts = {}
    for pin_match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body = group(text, pin_match.end() - 1)
        for timing_match in re.finditer(r'\btiming\s*\(\s*\)\s*\{', body):
            timing = group(body, timing_match.end() - 1)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', timing)
            kind = re.search(r'timing_type\s*:\s*"?(\w+)"?\s*;', timing)
            if not kind:
                raise ValueError(f"{path}: an arc of pin {pin_match.group(1)} has no timing type")
            # A clock tree path has no related pin: it runs from the pin itself
            base = (pin_match.group(1), related.group(1) if related else pin_match.group(1), kind.group(1))
            index = counts.get(base, 0)
            counts[base] = index + 1
            tables = re.findall(r'\b(\w+)\s*\(\s*\w*\s*\)\s*\{[^{}]*?values\s*\((.*?)\)\s*;', timing, re.S)
            if not tables:
                raise ValueError(f"{path}: an arc of pin {pin_match.group(1)} has no table")
            for table, values in tables:
                numbers = [float(value) for value in re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', values)]
                arcs[base + (index, table)] = numbers
    if not arcs:
        raise ValueError(f"{path}: no timing arcs")
    return arcs


def group(text, start):
    """Returns the text of the group whose opening brace is at start."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        before = read_arcs(args.before)
        after = read_arcs(args.after)
    except ValueError as error:
        print(f"FAIL compare views {args.label}: {error}")
        return 1

    failures = []
    for key in sorted(set(before) ^ set(after)):
        failures.append(f"arc {key[0]} from {key[1]} ({key[2]}, {key[4]}) in one model only")
    worst = {}
    for key in sorted(set(before) & set(after)):
        if len(before[key]) != len(after[key]):
            failures.append(f"arc {key[0]} from {key[1]} ({key[2]}, {key[4]}): tables of different sizes")
            continue
        difference = max(abs(a - b) for a, b in zip(before[key], after[key]))
        kind = KINDS.get(key[2], key[2])
        if kind not in worst or difference > worst[kind][0]:
            worst[kind] = (difference, key[0], key[1], key[4])
    for kind in sorted(worst):
        difference, pin, related, table = worst[kind]
        print(f"compare views {args.label}: {kind} differs by at most {difference:.4f} ns "
              f"({pin} from {related}, {table})")
    for failure in failures[:20]:
        print(f"FAIL compare views {args.label}: {failure}")
    if failures:
        return 1
    print(f"PASS compare views {args.label}: {len(after)} tables in both models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
