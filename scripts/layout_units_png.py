import struct
import sys
import zlib

from openroad import Design, Tech

database_path = sys.argv[1]
image_path = sys.argv[2]
width_pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 900

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = width_pixels / (die.dx() / units)
height_pixels = int(die.dy() / units * scale) + 1

# colours by unit; the legend is in the README
unit_colours = {
    "u_stream_in": (230, 120, 30),
    "u_stream_out": (230, 120, 30),
    "u_lines": (70, 150, 220),
    "u_motion": (60, 170, 90),
    "u_filter": (150, 90, 200),
    "u_labeler": (220, 60, 60),
    "u_resolve": (200, 170, 40),
    "u_regfile": (40, 170, 170),
    "u_frame_control": (120, 120, 120),
    "u_reset_core": (120, 120, 120),
    "u_reset_ring": (120, 120, 120),
}
background = (250, 250, 248)
unplaced_logic = (170, 170, 170)
tree_colour = (20, 20, 20)
macro_fill = (215, 220, 230)
macro_edge = (60, 70, 100)
trunk_colour = (200, 0, 0)
macro_branch_colour = (0, 0, 200)

pixels = [[background for _ in range(width_pixels)] for _ in range(height_pixels)]
votes = [[None for _ in range(width_pixels)] for _ in range(height_pixels)]


def to_pixel(x, y):
    column = int((x - die.xMin()) / units * scale)
    row = height_pixels - 1 - int((y - die.yMin()) / units * scale)
    return min(max(column, 0), width_pixels - 1), min(max(row, 0), height_pixels - 1)


def unit_of(inst):
    name = inst.getName()
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "tree"
    top = name.split("/", 1)[0] if "/" in name else ""
    return top if top in unit_colours else "other"


# standard cells: each pixel takes the unit with the most cell area in it
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or master.getName().startswith("sg13g2_decap"):
        continue
    box = inst.getBBox()
    column, row = to_pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    if votes[row][column] is None:
        votes[row][column] = {}
    unit = unit_of(inst)
    votes[row][column][unit] = votes[row][column].get(unit, 0) + box.getDX() * box.getDY()

for row in range(height_pixels):
    for column in range(width_pixels):
        if votes[row][column]:
            unit = max(votes[row][column], key=votes[row][column].get)
            if unit == "tree":
                pixels[row][column] = tree_colour
            else:
                pixels[row][column] = unit_colours.get(unit, unplaced_logic)

# macros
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


def draw_line(start, end, colour):
    (x0, y0), (x1, y1) = start, end
    steps = max(abs(x1 - x0), abs(y1 - y0), 1)
    for step in range(steps + 1):
        column = x0 + (x1 - x0) * step // steps
        row = y0 + (y1 - y0) * step // steps
        for dy in (0, 1):
            for dx in (0, 1):
                pixels[min(row + dy, height_pixels - 1)][min(column + dx, width_pixels - 1)] = colour


def branch_of(inst, depth=0):
    # repair buffers on a trunk or macro branch net take the branch's name
    name = inst.getName()
    if name.startswith("clkbuf_trunk_"):
        return trunk_colour
    if name.startswith("clkbuf_macro_"):
        return macro_branch_colour
    if depth > 20 or name.startswith("clk") or inst.getMaster().getName().find("_buf_") < 0:
        return None
    net = inst.findITerm("A").getNet()
    for iterm in net.getITerms() if net else []:
        if iterm.isOutputSignal():
            return branch_of(iterm.getInst(), depth + 1)
    return None


# the trunk and the macro branch: each net from its driver to its loads,
# first along x, then along y
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    driver = None
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm
        else:
            loads.append(iterm)
    if driver is None:
        continue
    colour = branch_of(driver.getInst())
    if colour is None:
        continue
    found, x, y = driver.getAvgXY()
    start = to_pixel(x, y)
    for load in loads:
        found, x, y = load.getAvgXY()
        end = to_pixel(x, y)
        draw_line(start, (end[0], start[1]), colour)
        draw_line((end[0], start[1]), end, colour)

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
