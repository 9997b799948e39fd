#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_table.py : cell report by unit as an RST table for the runs record
# ----------------------------------------------------------------------------
#
# python3 flow/unit_table.py build/rcp/synth_units.txt
import sys

rows = [line.split() for line in open(sys.argv[1]) if line.strip()]
header, body = rows[0], rows[1:]

# Unit names may hold a space ("u_cube (SRAM)", "total logic")
table = []
for row in body:
    name = " ".join(row[:-4])
    cells, flops, buffers, area = row[-4:]
    table.append([name, f"{int(cells):,}", f"{int(flops):,}", f"{int(buffers):,}", f"{float(area) / 1e6:.4f}"])

titles = ["Unit", "Cells", "Flops", "Buffers", "Area (mm2)"]
widths = [max(len(titles[i]), *(len(row[i]) for row in table)) for i in range(len(titles))]
rule = "  ".join("=" * width for width in widths)

print(rule)
print("  ".join(title.ljust(width) if i == 0 else title.rjust(width) for i, (title, width) in enumerate(zip(titles, widths))))
print(rule)
for row in table:
    print("  ".join(cell.ljust(width) if i == 0 else cell.rjust(width) for i, (cell, width) in enumerate(zip(row, widths))))
print(rule)
