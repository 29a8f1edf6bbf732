import re
import struct
import sys
import zlib

import numpy

definition, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# CELL SIZES FROM LEF
sizes = {}
for lef in sys.argv[4:]:
    master = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# PLACEMENT FROM DEF
text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x1, y1, x2, y2 = (float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
cells = []
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    w, h = sizes.get(master, (0.0, 0.0))
    if orient in ("W", "E", "FW", "FE"):
        w, h = h, w
    cells.append((master, float(x) / units, float(y) / units, w, h))
blockages = [tuple(float(v) / units for v in box) for box in
             re.findall(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
pins_section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
pins = []
for pin in pins_section.split("\n    - ")[1:]:
    if "+ USE POWER" in pin or "+ USE GROUND" in pin:
        continue
    found = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", pin)
    if found:
        pins.append((float(found.group(1)) / units, float(found.group(2)) / units))

# RASTER
scale = width / (x2 - x1)
height = int((y2 - y1) * scale) + 1
image = numpy.full((height, width + 1, 3), 255, dtype=numpy.uint8)
COLOURS = {"logic": (154, 184, 122), "flops": (58, 110, 165), "macros": (224, 160, 64),
           "keep_out": (208, 64, 64), "pins": (0, 0, 0)}


def paint(left, bottom, right, top, colour):
    c1, c2 = int((left - x1) * scale), max(int((right - x1) * scale), int((left - x1) * scale))
    r1, r2 = int((bottom - y1) * scale), int((top - y1) * scale)
    image[max(height - 1 - r2, 0):height - r1, max(c1, 0):c2 + 1] = COLOURS[colour]


for master, x, y, w, h in cells:
    if master.startswith("SDFH"):
        paint(x, y, x + w, y + h, "flops")
    elif not master.startswith(("TAPCELL", "FILLER", "fake", "ni_slice")):
        paint(x, y, x + w, y + h, "logic")
for box in blockages:
    paint(*box, "keep_out")
for master, x, y, w, h in cells:
    if master.startswith(("fake", "ni_slice")):
        paint(x, y, x + w, y + h, "macros")
for x, y in pins:
    paint(x - 0.4, y - 0.4, x + 0.4, y + 0.4, "pins")
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0

# PNG
rows = b"".join(b"\x00" + row.tobytes() for row in image)
header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in ((b"IHDR", header), (b"IDAT", zlib.compress(rows, 9)), (b"IEND", b"")):
        handle.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data)))
print(f"wrote {picture} ({image.shape[1]} x {image.shape[0]}, {len(cells)} cells)")
