#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_area.py : cell count and area of a netlist by unit
# ----------------------------------------------------------------------------
import os
import re
import sys
from collections import defaultdict

LIB_DIRS = [os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib"),
            os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib")]


def cell_areas():
    areas = {}
    for folder in LIB_DIRS:
        for name in sorted(os.listdir(folder)):
            if "slow_1p08V_125C" not in name or not name.startswith(("sg13g2_stdcell", "RM_")):
                continue
            cell = None
            for line in open(os.path.join(folder, name)):
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def unit_of(instance):
    # First level of the flat name; generate blocks fold into their instance
    parts = re.split(r"[./]", instance.lstrip("\\"))
    head = parts[0]
    found = re.match(r"g_(\w+)\[(\d+)\]$", head)
    if found and len(parts) > 1:
        return f"{parts[1]}_{found.group(2)}"
    return head if len(parts) > 1 else "(top)"


def main():
    areas = cell_areas()
    count = defaultdict(int)
    area = defaultdict(float)
    flops = defaultdict(int)
    buffers = defaultdict(int)
    text = open(sys.argv[1]).read()
    for cell, instance in re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\(", text, re.M):
        unit = unit_of(instance)
        if cell.startswith("RM_"):
            unit += " (SRAM)"
        count[unit] += 1
        area[unit] += areas.get(cell, 0.0)
        if re.match(r"sg13g2_s?df", cell):
            flops[unit] += 1
        if re.match(r"sg13g2_(buf|inv)_", cell):
            buffers[unit] += 1
    print(f"{'unit':<24}{'cells':>10}{'flops':>10}{'buf/inv':>10}{'area_um2':>14}")
    for unit in sorted(count):
        print(f"{unit:<24}{count[unit]:>10}{flops[unit]:>10}{buffers[unit]:>10}{area[unit]:>14.1f}")
    logic = [u for u in count if not u.endswith("(SRAM)")]
    print(f"{'total logic':<24}{sum(count[u] for u in logic):>10}{sum(flops[u] for u in logic):>10}"
          f"{sum(buffers[u] for u in logic):>10}{sum(area[u] for u in logic):>14.1f}")
    sram = [u for u in count if u.endswith("(SRAM)")]
    print(f"{'total SRAM':<24}{sum(count[u] for u in sram):>10}{0:>10}{0:>10}{sum(area[u] for u in sram):>14.1f}")


main()
