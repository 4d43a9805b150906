import re
import struct
import sys
import zlib

import odb

SCALE = float(sys.argv[3]) if len(sys.argv) > 3 else 1.5
COLOURS = {
    "macro": (70, 90, 150),
    "halo": (215, 220, 235),
    "flop": (200, 60, 40),
    "logic": (60, 150, 80),
    "tap": (235, 235, 235),
    "pin": (230, 160, 0),
    "band": (245, 225, 225),
    "overflow": (200, 0, 200),
}

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / units / SCALE) + 1
height = int(die.dy() / units / SCALE) + 1
pixels = bytearray(b"\xff" * (width * height * 3))


def fill(x0, y0, x1, y1, colour):
    left = max(0, int(x0 / units / SCALE))
    right = min(width - 1, max(left, int(x1 / units / SCALE) - 1))
    top = max(0, height - 1 - int(y1 / units / SCALE))
    bottom = min(height - 1, max(top, height - 1 - int(y0 / units / SCALE)))
    row = bytes(colour) * (right - left + 1)
    for y in range(top, bottom + 1):
        start = (y * width + left) * 3
        pixels[start:start + len(row)] = row


# reserved met4 bands, macros with their halos, then cells by kind
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() == "met4":
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS["band"])
settings = open("flow/settings.tcl").read()
halo = int(float(re.search(r"^set macro_halo (\S+)", settings, re.M).group(1)) * units)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        fill(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo, COLOURS["halo"])
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS["macro"])
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = master.getName()
    if master.getType() == "CORE_SPACER":
        continue
    if master.getType() == "CORE_WELLTAP":
        kind = "tap"
    elif "df" in name.split("__")[-1]:
        kind = "flop"
    else:
        kind = "logic"
    box = inst.getBBox()
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLOURS[kind])
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        reach = int(6 * SCALE * units)
        fill(box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach, COLOURS["pin"])

# overflowing routing cells from a global-route congestion report, if one is given
if len(sys.argv) > 4:
    marker = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    for line in open(sys.argv[4]):
        found = marker.search(line)
        if found:
            x0, y0, x1, y1 = (float(value) * units for value in found.groups())
            fill(x0, y0, x1, y1, COLOURS["overflow"])

raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
