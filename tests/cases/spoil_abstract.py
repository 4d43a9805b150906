#!/usr/bin/env python3
import re
import sys

import klayout.db as db

USAGE = "usage: spoil_abstract.py reserved|pin|covered LEF SPOILED_LEF"


def reserved(text, path):
    # the tallest opening in the met4 obstruction is a reserved group away from the macros
    layout = db.Layout()
    layout.read(path)
    cell = layout.top_cell()
    obstruction = db.Region(cell.begin_shapes_rec(layout.find_layer("met4.OBS")))
    openings = sorted((polygon.bbox() for polygon in (db.Region(cell.bbox()) - obstruction).each_merged()),
                      key=lambda box: box.height(), reverse=True)
    if not openings:
        sys.exit("no opening in the met4 obstruction of %s" % path)
    box = openings[0]
    middle = box.center().y
    figures = (box.left / 1000.0, (middle - 10000) / 1000.0, box.right / 1000.0, (middle + 10000) / 1000.0)
    rect = "        RECT %.3f %.3f %.3f %.3f ;\n" % figures
    spoiled, count = re.subn(r"^(\s*OBS\n(?:.*\n)*?\s*LAYER met4 ;\n)", lambda match: match.group(1) + rect, text,
                             count=1, flags=re.M)
    if count != 1:
        sys.exit("no met4 obstruction in %s" % path)
    print("spoiled: met4 obstruction at x %.3f to %.3f um, y %.3f to %.3f um" % (figures[0], figures[2], figures[1], figures[3]))
    return spoiled


def pin(text, path):
    # gram_ack, on the east edge, moves 20 um into the block
    def move(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
        print("spoiled: pin gram_ack moved from x %.3f to x %.3f um" % (x0, x0 - 20.0))
        return "%sRECT %.3f %.3f %.3f %.3f ;" % (match.group(1), x0 - 20.0, y0, x1 - 20.0, y1)

    spoiled, count = re.subn(r"(PIN gram_ack\n(?:.*\n)*?\s*)RECT (\S+) (\S+) (\S+) (\S+) ;", move, text, count=1)
    if count != 1:
        sys.exit("no pin gram_ack in %s" % path)
    return spoiled


def covered(text, path):
    # the met4 obstruction closes over ring_clk's pin
    match = re.search(r"PIN ring_clk\n(?:.*\n)*?\s*LAYER met4 ;\n\s*RECT (\S+) (\S+) (\S+) (\S+) ;", text)
    if not match:
        sys.exit("no met4 pin ring_clk in %s" % path)
    rect = "        RECT %s %s %s %s ;\n" % match.group(1, 2, 3, 4)
    spoiled, count = re.subn(r"^(\s*OBS\n(?:.*\n)*?\s*LAYER met4 ;\n)", lambda found: found.group(1) + rect, text,
                             count=1, flags=re.M)
    if count != 1:
        sys.exit("no met4 obstruction in %s" % path)
    print("spoiled: met4 obstruction over pin ring_clk at %s %s %s %s" % match.group(1, 2, 3, 4))
    return spoiled


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("reserved", "pin", "covered"):
        sys.exit(USAGE)
    kind, path, spoiled_path = sys.argv[1:]
    with open(path) as handle:
        text = handle.read()
    spoiled = {"reserved": reserved, "pin": pin, "covered": covered}[kind](text, path)
    with open(spoiled_path, "w") as handle:
        handle.write(spoiled)


if __name__ == "__main__":
    main()
