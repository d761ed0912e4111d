import argparse
import re
import struct
import zlib

import odb
from openroad import Design, Tech

# Revision C's cells and the wires of their nets, drawn over the kept cells
# around them: kept cells grey, new cells red, the flag's flip-flop blue, and
# the wires of every net a new cell touches in yellow (the flag's scan link
# among them).
parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--margin", type=float, default=40.0, help="um around the new cells")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

FLAG = re.compile(r"^u_control\.abandoned")
new = [inst for inst in block.getInsts() if inst.getName().startswith("revc_") or FLAG.match(inst.getName())]
if not new:
    raise SystemExit(f"revc_picture: no cell of revision C in {args.db}")

# AREA
boxes = [inst.getBBox() for inst in new]
margin = int(args.margin * dbu)
x0 = min(box.xMin() for box in boxes) - margin
y0 = min(box.yMin() for box in boxes) - margin
x1 = max(box.xMax() for box in boxes) + margin
y1 = max(box.yMax() for box in boxes) + margin
nets = {iterm.getNet().getId(): iterm.getNet() for inst in new for iterm in inst.getITerms()
        if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND")}
wires = []
for net in nets.values():
    if net.getWire() is None:
        continue
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            if not step.shape.isVia():
                shape = step.shape
                wires.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
for box in wires:
    x0, y0, x1, y1 = min(x0, box[0]), min(y0, box[1]), max(x1, box[2]), max(y1, box[3])
width = args.width
scale = width / (x1 - x0)
height = int((y1 - y0) * scale) + 1
pixels = bytearray(b"\x10\x10\x10" * width * height)


def fill(box, colour, outline=False):
    left = max(0, int((box[0] - x0) * scale))
    right = min(width - 1, int((box[2] - x0) * scale))
    top = max(0, int((y1 - box[3]) * scale))
    bottom = min(height - 1, int((y1 - box[1]) * scale))
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            if outline and top < row < bottom and left < column < right:
                continue
            offset = 3 * (row * width + column)
            pixels[offset:offset + 3] = colour


def bbox(item):
    box = item.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# CELLS AND WIRES
new_ids = {inst.getId() for inst in new}
for inst in block.getInsts():
    box = bbox(inst)
    if box[2] < x0 or box[0] > x1 or box[3] < y0 or box[1] > y1 or inst.getId() in new_ids:
        continue
    if inst.getMaster().isBlock():
        fill(box, b"\x40\x40\x60")
    elif not inst.getMaster().isFiller() and not inst.getMaster().getName().startswith("sky130_fd_sc_hd__tap"):
        fill(box, b"\x70\x70\x70", outline=True)
for box in wires:
    fill(box, b"\xe0\xc0\x20")
for inst in new:
    fill(bbox(inst), b"\x30\x60\xff" if FLAG.match(inst.getName()) else b"\xe0\x30\x30")

# PNG
rows = b"".join(b"\x00" + bytes(pixels[3 * width * row:3 * width * (row + 1)]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"revc_picture: {len(new)} cells, {len(nets)} nets, area ({x0 / dbu:.1f}, {y0 / dbu:.1f}) to "
      f"({x1 / dbu:.1f}, {y1 / dbu:.1f}) um, {width} x {height} px")
