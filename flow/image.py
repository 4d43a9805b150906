import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import Picture  # noqa: E402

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
picture = Picture(die.xMin(), die.yMin(), die.xMax(), die.yMax(), units, SCALE)
fill = picture.fill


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

picture.write(sys.argv[2])
