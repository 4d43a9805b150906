"""Per-corner layer parasitics for the flow's estimates, from a routed database and its extraction.

Usage: openroad -python -no_init scripts/rc_correlate.py SOURCE DATABASE ss SPEF RULES ff SPEF RULES

Each routed signal net gives its wire length on each layer from the database and its total
capacitance from the corner's SPEF, and least squares gives each layer's capacitance per um.
The resistance per um is the extraction rules' own value at the layer's minimum width. The
result is a Tcl file on stdout that the flow sources, naming SOURCE as the extraction it fits.
"""
import re
import sys

import odb

LAYERS = ["met1", "met2", "met3", "met4"]


def fail(message):
    sys.exit("rc_correlate: " + message)


def solve(rows, values, size):
    # normal equations, Gaussian elimination with partial pivoting
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for row, value in zip(rows, values):
        for i in range(size):
            if row[i] == 0.0:
                continue
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
            matrix[i][size] += row[i] * value
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            fail("layer %s has too little wire to fit" % LAYERS[column] if column < len(LAYERS) else "vias")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for r in range(size):
            if r != column:
                factor = matrix[r][column] / matrix[column][column]
                for c in range(column, size + 1):
                    matrix[r][c] -= factor * matrix[column][c]
    return [matrix[i][size] / matrix[i][i] for i in range(size)]


def read_spef(path):
    names = {}
    caps = {}
    resistance = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                parts = line.split()
                current = parts[1]
                caps[current] = float(parts[2])
                resistance[current] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
            elif section == "res" and current is not None:
                parts = line.split()
                if len(parts) == 4:
                    resistance[current] += float(parts[3])
            elif line.startswith("*") and current is None and re.match(r"^\*\d+ ", line):
                index, name = line.split(None, 1)
                names[index] = name.strip()
    if not caps:
        fail("%s has no nets" % path)
    return {names.get(key, key).replace("\\", ""): (caps[key], resistance[key]) for key in caps}


def wire_lengths(block, units):
    found = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = 0
        iterator = odb.dbWirePathItr()
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        iterator.begin(wire)
        while iterator.getNextPath(path):
            while iterator.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    vias += 1
                    continue
                layer = shape.getTechLayer().getName()
                if layer not in lengths:
                    lengths.setdefault("other", 0.0)
                    lengths["other"] += 1.0
                else:
                    dx = shape.xMax() - shape.xMin()
                    dy = shape.yMax() - shape.yMin()
                    lengths[layer] += max(0, max(dx, dy) - min(dx, dy)) / units
        found[net.getName().replace("\\", "")] = (lengths, vias)
    return found


def rules_resistance(path):
    # RCX numbers the layers from li1, so Metal 2 is met1
    text = open(path).read()
    values = {}
    for index, layer in enumerate(LAYERS):
        match = re.search(r"^Metal %d RESOVER 0\s*\nDIST count \d+ width [\d.]+\s*\n0 0 0 ([\d.eE+-]+)" % (index + 2), text, re.M)
        if not match:
            fail("%s has no resistance for %s" % (path, layer))
        values[layer] = float(match.group(1))
    return values


def fit_corner(geometry, spef):
    parasitics = read_spef(spef)
    rows = []
    caps = []
    for name, (lengths, vias) in geometry.items():
        if name not in parasitics or lengths.get("other") or sum(lengths.values()) < 20.0:
            continue
        rows.append([lengths[layer] for layer in LAYERS])
        caps.append(parasitics[name][0])
    if len(rows) < 1000:
        fail("only %d nets matched between the database and %s" % (len(rows), spef))
    return len(rows), solve(rows, caps, len(LAYERS))


def main():
    if len(sys.argv) != 9 or sys.argv[3] != "ss" or sys.argv[6] != "ff":
        fail("usage: rc_correlate.py SOURCE DATABASE ss SPEF RULES ff SPEF RULES")
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[2]) is None:
        fail("cannot read %s" % sys.argv[2])
    block = database.getChip().getBlock()
    geometry = wire_lengths(block, block.getDbUnitsPerMicron())
    corners = []
    for corner, spef, rules in ((sys.argv[3], sys.argv[4], sys.argv[5]), (sys.argv[6], sys.argv[7], sys.argv[8])):
        count, caps = fit_corner(geometry, spef)
        corners.append((corner, count, caps, rules_resistance(rules)))
    print("# generated by scripts/rc_correlate.py from %s; do not edit" % sys.argv[1])
    print("# layer: capacitance in pF/um, fitted over %s nets; resistance in kohm/um, from the extraction rules"
          % " and ".join("%d %s" % (count, corner) for corner, count, _, _ in corners))
    print("set layer_rc {")
    for corner, count, caps, resistance in corners:
        print("    %s {" % corner)
        for index, layer in enumerate(LAYERS):
            print("        %s {%.4e %.4e}" % (layer, caps[index], resistance[layer]))
        print("    }")
    print("}")


main()
