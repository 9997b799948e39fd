#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py : workload power by group, cell and net
# ----------------------------------------------------------------------------
"""Print the power breakdown of a layout from flow/power_groups.tcl's tables.

The registers' clock-pin share is moved from the registers to the clock
network. With --before, a second folder of tables is read and each group's
change is printed too. Every figure is in mW at the typical corner.
"""

import argparse
import csv
import os
import sys

ORDER = [
    "clock: gates", "clock: root and trunk", "clock: leaf buffers", "clock: SRAM chains",
    "clock: register clock pins", "registers apart from clock pins",
    "logic: u_ingest", "logic: u_cube", "logic: u_cube.u_xbar_read", "logic: u_cube.u_xbar_write",
    "logic: u_cube.u_xbar_addr", "logic: u_fft_ctrl", "logic: u_eng[0]", "logic: u_eng[1]", "logic: u_eng[2]",
    "logic: u_eng[3]", "logic: u_det", "logic: u_bf", "logic: u_dlist", "logic: u_trk", "logic: u_rpt",
    "logic: u_ring", "logic: u_seq", "SRAMs", "flow: repair buffers", "flow: hold buffers", "flow: port buffers",
    "flow: reset tree",
]


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


def read_rows(path):
    try:
        with open(path) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        fail(str(error))
    if not rows:
        fail(f"{path} is empty")
    return rows


def groups(folder):
    """Returns {group: [cells, internal, switching, leakage, total]} in mW, and the cells."""
    cells = read_rows(os.path.join(folder, "cells.tsv"))
    clock_pins = {row["instance"]: row for row in read_rows(os.path.join(folder, "clock_pins.tsv"))}
    result = {}

    def add(group, values, count=1):
        entry = result.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += count
        for index, value in enumerate(values):
            entry[index + 1] += value * 1e3

    for row in cells:
        try:
            values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        except ValueError:
            fail(f"unreadable power of {row['instance']}")
        if row["group"] == "registers":
            pin = clock_pins.get(row["instance"])
            if pin is None:
                fail(f"no clock-pin share for register {row['instance']}")
            share = [float(pin[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            add("clock: register clock pins", share)
            add("registers apart from clock pins", [value - part for value, part in zip(values, share)])
        else:
            add(row["group"], values)
    return result, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", help="tables of flow/power_groups.tcl")
    parser.add_argument("--before", help="tables of the layout before, for the change of each group")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    after, cells = groups(args.folder)
    before = groups(args.before)[0] if args.before else None
    total = sum(entry[4] for entry in after.values())
    names = [name for name in ORDER if name in after] + sorted(name for name in after if name not in ORDER)

    print(f"power breakdown {args.label}: {total:.3f} mW at the typical corner")
    header = f"{'group':36s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'total':>8s} {'share':>6s}"
    if before:
        header += f" {'before':>8s} {'change':>8s}"
    print(header)
    for name in names:
        count, internal, switching, leakage, group_total = after[name]
        line = f"{name:36s} {count:7d} {internal:9.3f} {switching:9.3f} {group_total:8.3f} {100 * group_total / total:5.1f}%"
        if before:
            old = before.get(name, [0, 0, 0, 0, 0.0])[4]
            line += f" {old:8.3f} {group_total - old:+8.3f}"
        print(line)
    clock = sum(after[name][4] for name in names if name.startswith("clock:"))
    print(f"{'clock network':36s} {'':7s} {'':9s} {'':9s} {clock:8.3f} {100 * clock / total:5.1f}%")
    if before:
        old_total = sum(entry[4] for entry in before.values())
        print(f"total {total:.3f} mW against {old_total:.3f} mW before ({total - old_total:+.3f} mW, "
              f"{100 * (total - old_total) / old_total:+.2f}%)")

    print(f"\ntwenty cells of highest power {args.label}")
    ranked = sorted(cells, key=lambda row: -float(row["total_w"]))[:20]
    for row in ranked:
        print(f"  {float(row['total_w']) * 1e3:8.4f} mW  {row['cell']:34s} {row['group']:26s} {row['instance']}")

    print(f"\ntwenty nets of highest switching power {args.label}")
    for row in read_rows(os.path.join(args.folder, "nets.tsv")):
        print(f"  {float(row['switching_w']) * 1e3:8.4f} mW  {float(row['density_per_s']) / 1e6:7.1f} M/s  "
              f"{int(row['loads']):3d} loads  {row['cell']:18s} {row['driver']:40s} {row['net']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
