import struct
import sys
import zlib

import odb
from openroad import Design, Tech

database_path = sys.argv[1]
image_path = sys.argv[2]
width_pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 700

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = width_pixels / (die.dx() / units)
height_pixels = int(die.dy() / units * scale) + 1

background = (250, 250, 245)
macro_fill = (120, 140, 170)
macro_edge = (40, 50, 80)
pin_colour = (200, 40, 40)
pixels = [[background for _ in range(width_pixels)] for _ in range(height_pixels)]
density = [[0.0 for _ in range(width_pixels)] for _ in range(height_pixels)]


def to_pixel(x, y):
    column = int((x - die.xMin()) / units * scale)
    row = height_pixels - 1 - int((y - die.yMin()) / units * scale)
    return min(max(column, 0), width_pixels - 1), min(max(row, 0), height_pixels - 1)


# standard cell density
pixel_area = (units / scale) ** 2
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller():
        continue
    box = inst.getBBox()
    column, row = to_pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    density[row][column] += box.getDX() * box.getDY() / pixel_area

for row in range(height_pixels):
    for column in range(width_pixels):
        level = min(density[row][column], 1.0)
        if level > 0:
            shade = int(230 - 170 * level)
            pixels[row][column] = (shade, 200 - int(60 * level), shade)

# macros with their pin edge marked
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    left, top = to_pixel(box.xMin(), box.yMax())
    right, bottom = to_pixel(box.xMax(), box.yMin())
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            edge = row in (top, bottom) or column in (left, right)
            pixels[row][column] = macro_edge if edge else macro_fill
    for term in inst.getITerms():
        if term.getSigType() != "SIGNAL":
            continue
        found, x, y = term.getAvgXY()
        if found:
            column, row = to_pixel(x, y)
            pixels[row][column] = pin_colour

# ports
for term in block.getBTerms():
    for pin in term.getBPins():
        box = pin.getBBox()
        column, row = to_pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        for dy in range(-1, 2):
            for dx in range(-1, 2):
                pixels[min(max(row + dy, 0), height_pixels - 1)][min(max(column + dx, 0), width_pixels - 1)] = pin_colour

# png
raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(image_path, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_pixels, height_pixels, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
