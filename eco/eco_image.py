"""Picture of a metal-only ECO: the window around the spare cluster that it uses.

usage: openroad -python -no_init eco/eco_image.py DATABASE REPORT OUT.png

REPORT is the ECO's own report (metal_eco.rpt), which names the cluster and the nets routed again.
Draws every cell in a window around the cluster's cells and the count registers, with those
marked, and the wires and vias of the nets named over them by layer, cut at the window's edge. A net or cluster that the database lacks stops it with an error.
"""
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from picture import Picture  # noqa: E402

UM_PER_PIXEL = 0.1
MARGIN_UM = 15
COLOURS = {
    "cell": (225, 225, 225),
    "flop": (240, 200, 190),
    "spare": (250, 200, 90),
    "register": (220, 90, 70),
    "met1": (60, 110, 220),
    "met2": (40, 160, 80),
    "met3": (160, 70, 180),
    "met4": (120, 120, 40),
    "via": (20, 20, 20),
}

if len(sys.argv) != 4:
    sys.exit(__doc__.strip().splitlines()[2])
database_path, report_path, out_path = sys.argv[1:4]
cluster = None
net_names = []
for line in open(report_path):
    found = re.match(r"^spare cluster (\S+),", line)
    if found:
        cluster = found.group(1)
    found = re.match(r"^nets routed again (\d+): (.*)$", line)
    if found:
        # a Tcl list: names with brackets stand in braces, their brackets escaped as in the database
        net_names = [name.strip("{}") for name in found.group(2).split()]
        if len(net_names) != int(found.group(1)):
            sys.exit("eco_image: %s names %d nets, not %s" % (report_path, len(net_names), found.group(1)))
if cluster is None or not net_names:
    sys.exit("eco_image: %s gives no cluster or no nets" % report_path)
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

spares = [inst for inst in block.getInsts() if inst.getName().startswith(cluster + "_")]
if not spares:
    sys.exit("eco_image: no cell of %s in %s" % (cluster, database_path))
nets = []
for name in net_names:
    # the database keeps brackets of bus bits escaped
    net = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    if net is None or net.getWire() is None:
        sys.exit("eco_image: net %s has no wires in %s" % (name, database_path))
    nets.append(net)

# the window holds the cluster and the count registers; longer wires are cut at its edge
shapes = []
for net in nets:
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            layer = "via" if shape.isVia() else shape.getTechLayer().getName()
            shapes.append((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
registers = [inst for inst in block.getInsts() if inst.getName().startswith("u_job_intake/reject_total")]
if not registers:
    sys.exit("eco_image: no count register u_job_intake/reject_total in %s" % database_path)
boxes = [inst.getBBox() for inst in spares + registers]
x0 = min(box.xMin() for box in boxes) - MARGIN_UM * units
y0 = min(box.yMin() for box in boxes) - MARGIN_UM * units
x1 = max(box.xMax() for box in boxes) + MARGIN_UM * units
y1 = max(box.yMax() for box in boxes) + MARGIN_UM * units
picture = Picture(x0, y0, x1, y1, units, UM_PER_PIXEL)
fill = picture.fill


for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.isFiller():
        continue
    box = inst.getBBox()
    if box.xMax() < x0 or box.xMin() > x1 or box.yMax() < y0 or box.yMin() > y1:
        continue
    name = inst.getName()
    if name.startswith(cluster + "_"):
        kind = "spare"
    elif name.startswith("u_job_intake/reject_total"):
        kind = "register"
    elif "df" in master.getName().split("__")[-1]:
        kind = "flop"
    else:
        kind = "cell"
    # a one-pixel gap keeps neighbouring cells apart
    fill(box.xMin() + units // 6, box.yMin() + units // 6, box.xMax(), box.yMax(), COLOURS[kind])
for layer in ("met1", "met2", "met3", "met4", "via"):
    for shape in shapes:
        if shape[0] == layer:
            fill(*shape[1:], COLOURS[layer], grow=1 if layer == "via" else 0)

picture.write(out_path)
print("eco_image: %s, %d x %d um around %s and the count registers, %d shapes of %d nets" % (
    out_path, (x1 - x0) // units, (y1 - y0) // units, cluster, len(shapes), len(nets)))
