#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture.py : PNG of a placed DEF, cells coloured by unit
# ----------------------------------------------------------------------------
#
# python3 flow/picture.py DEF PNG [WIDTH_PX [NAMES]]
#
# NAMES, a list of instances or a configuration's frozen exceptions, draws
# those cells bright over the others, which are dimmed
import os
import re
import struct
import sys
import zlib
from collections import defaultdict

LEF_FILES = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef"]

# Unit colours, as in the floorplan of the specification
COLOURS = {
    "u_cube": (70, 130, 230), "u_fft_ctrl": (250, 200, 60), "u_eng": (240, 120, 40),
    "u_det": (60, 190, 90), "u_bf": (200, 80, 200), "u_dlist": (150, 60, 160),
    "u_trk": (230, 60, 60), "u_rpt": (250, 150, 150), "u_ring": (170, 110, 60),
    "u_ingest": (60, 200, 210), "u_seq": (255, 255, 255),
}
OTHER = (140, 140, 140)
SRAM = (90, 90, 100)
BACKGROUND = (16, 16, 24)
MARKED = (255, 255, 255)


def lef_sizes():
    sizes = {}
    for path in LEF_FILES:
        macro = None
        for line in open(os.path.expandvars(path)):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def unit_colour(name):
    parts = re.split(r"[./]", name.lstrip("\\").replace("\\", ""))
    head = parts[0]
    if head.startswith("g_") and len(parts) > 1:
        head = parts[1]
    for unit, colour in COLOURS.items():
        if head.startswith(unit):
            return colour
    return OTHER


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    cells = []
    for entry in components.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            cells.append((name, master, int(x) / units, int(y) / units, orient))
    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        found = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if found:
            pins.append((int(found.group(1)) / units, int(found.group(2)) / units))
    return die, cells, pins


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def marked_names(path):
    text = open(path).read()
    if path.endswith(".toml"):
        return set(re.findall(r'^\s*"([^"]+)",', text, re.M))
    return set(text.split())


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
    marked = marked_names(sys.argv[4]) if len(sys.argv) > 4 else None
    if marked is not None and not marked:
        sys.exit(f"picture: no names in {sys.argv[4]}")
    sizes = lef_sizes()
    die, cells, pins = read_def(def_path)
    scale = width / (die[2] - die[0])
    height = max(1, int(round((die[3] - die[1]) * scale)))
    area = defaultdict(float)
    colour_sum = defaultdict(lambda: [0.0, 0.0, 0.0])
    pixels = bytearray(BACKGROUND * (width * height))

    def put(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            at = ((height - 1 - py) * width + px) * 3
            pixels[at:at + 3] = bytes(colour)

    macros = []
    marks = []
    for name, master, x, y, orient in cells:
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        if master.startswith("RM_"):
            macros.append((x, y, w, h))
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        px = int((x + w / 2 - die[0]) * scale)
        py = int((y + h / 2 - die[1]) * scale)
        colour = unit_colour(name)
        if marked is not None:
            if name.replace("\\", "") in marked:
                marks.append((px, py))
            colour = tuple(c // 3 for c in colour)
        area[(px, py)] += w * h
        sums = colour_sum[(px, py)]
        for i in range(3):
            sums[i] += colour[i] * w * h

    # Brightness follows the cell area in each pixel
    pixel_area = (1.0 / scale) ** 2
    for (px, py), total in area.items():
        shade = min(1.0, 0.35 + total / pixel_area)
        put(px, py, tuple(int(c / total * shade) for c in colour_sum[(px, py)]))

    for px, py in marks:
        put(px, py, MARKED)

    for x, y, w, h in macros:
        x0, y0 = int((x - die[0]) * scale), int((y - die[1]) * scale)
        x1, y1 = int((x + w - die[0]) * scale), int((y + h - die[1]) * scale)
        for px in range(x0, x1 + 1):
            for py in range(y0, y1 + 1):
                edge = px in (x0, x1) or py in (y0, y1)
                put(px, py, (200, 200, 210) if edge else SRAM)

    for x, y in pins:
        px, py = int((x - die[0]) * scale), int((y - die[1]) * scale)
        for dx in (-1, 0, 1):
            for dy in range(-3, 4):
                put(px + dx, py + dy, (255, 255, 0))

    write_png(png_path, width, height, pixels)


main()
