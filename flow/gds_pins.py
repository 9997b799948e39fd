# ----------------------------------------------------------------------------
# gds_pins.py : pin shapes of the merged GDS drawn on their metal
# ----------------------------------------------------------------------------
import sys

import klayout.db as db

# Metal layers of the kit, with their drawing, pin and label datatypes
METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
DRAWING = 0
PIN = 2
LABEL = 25

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()

# The stream writes a port's shape on the pin datatype; the extraction joins
# wires only on the drawing datatype, so every pin shape of the top cell is
# copied there too, where the drawing does not already cover it.
copied = 0
pins = 0
labels = 0
for number, name in METALS.items():
    pin_index = layout.find_layer(number, PIN)
    if pin_index is None:
        continue
    drawing_index = layout.layer(number, DRAWING)
    pin_region = db.Region(top.shapes(pin_index))
    pins += pin_region.count()
    missing = pin_region - db.Region(top.shapes(drawing_index))
    if not missing.is_empty():
        top.shapes(drawing_index).insert(missing)
        copied += missing.count()
    label_index = layout.find_layer(number, LABEL)
    for index in (pin_index, label_index):
        if index is not None:
            labels += sum(1 for shape in top.shapes(index).each() if shape.is_text())

ports = int(sys.argv[3]) if len(sys.argv) > 3 else 0
print(f"{pins} pin shapes, {copied} copied to the drawing datatype, {labels} labels")
if pins == 0 or labels < ports:
    print(f"FAIL: the GDS has {pins} pin shapes and {labels} labels for {ports} ports")
    sys.exit(1)
layout.write(sys.argv[2])
