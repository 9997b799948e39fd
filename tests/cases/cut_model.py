#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_model.py : a timing model and port report cut to few pins
# ----------------------------------------------------------------------------
"""Usage: cut_model.py RUN MODEL REPORT PIN...

Writes MODEL cut to the named pins and the tables that they use as
model_cut.lib, and the blocks of REPORT for those pins, with the clock latency,
as ports_cut.rpt, both in this folder. RUN names the run that made them.
"""
import os
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
run, model_path, report_path, pins = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])


def blocks(lines, start, end):
    """The groups and lines between start and end, one level down"""
    found = []
    index = start
    while index < end:
        line = lines[index]
        if line.rstrip().endswith("{"):
            depth = 0
            first = index
            while True:
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
            found.append((first, index))
        else:
            found.append((index, index + 1))
            index += 1
    return found


# The writer's own comments and messages are left out
lines = [line for line in open(model_path).read().splitlines() if not re.fullmatch(r"\s*/\*.*\*/\s*", line)]
cell = next(index for index, line in enumerate(lines) if line.startswith("  cell ("))
library_end = len(lines) - 1
cell_end = next(end for start, end in blocks(lines, 1, library_end) if start == cell) - 1

kept_cell = []
for start, end in blocks(lines, cell + 1, cell_end):
    found = re.match(r'\s*pin\("([^"]+)"\)', lines[start])
    if found and found.group(1) not in pins:
        continue
    if lines[start].strip().startswith("bus("):
        continue
    kept_cell += lines[start:end]
used = set(re.findall(r"\((template_\d+)\)", "\n".join(kept_cell)))

kept_library = []
for start, end in blocks(lines, 1, cell):
    found = re.match(r"\s*lu_table_template\((template_\d+)\)", lines[start])
    if found and found.group(1) not in used:
        continue
    if lines[start].strip().startswith("type ("):
        continue
    kept_library += lines[start:end]

note = f"Cut by tests/cases/cut_model.py from {model_path} of run {run} to {', '.join(sorted(pins))}"
comment = f"/* {note} */"
with open(os.path.join(here, "model_cut.lib"), "w") as output:
    output.write("\n".join([comment, lines[0]] + kept_library + [lines[cell]] + kept_cell
                           + lines[cell_end:]) + "\n")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

text = "".join(line for line in open(report_path).readlines() if not line.startswith("["))
parts = re.split(r"^(?=port \S+ \S+ \S+$|latency$)", text, flags=re.M)
kept = [parts[0]] + [part for part in parts[1:]
                     if part.startswith("latency") or part.split()[1] in pins]
with open(os.path.join(here, "ports_cut.rpt"), "w") as output:
    output.write(f"# {note}\n" + "".join(kept))
