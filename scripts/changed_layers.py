#!/usr/bin/env python3
"""Layers that a metal-only ECO changes, from the DEF before and after it.

Compares the regular wiring of every net in two DEFs of one block, and prints each net whose
wiring differs, with the layers of its wires and vias that were added or taken away, and then
the layers of all of them together: the masks that the change touches, as far as the nets go.
Special nets (the power grid) are compared as a whole. Cells and fill are not read here; the
sign-off command's frozen check compares those. It judges nothing. A missing section, a routing
statement it cannot read or a via whose layers it does not know stops it with an error.

usage: changed_layers.py START.def FINAL.def
"""
import re
import sys

# The kit's via names begin with the two routing layers that they join; each also draws the cut
# layer between them.
VIA_LAYERS = (
    ("L1M1", ("li1", "mcon", "met1")),
    ("M1M2", ("met1", "via", "met2")),
    ("M2M3", ("met2", "via2", "met3")),
    ("M3M4", ("met3", "via3", "met4")),
    ("M4M5", ("met4", "via4", "met5")),
)
ROUTING = ("li1", "met1", "met2", "met3", "met4", "met5")
MASK_ORDER = ("li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5")
STATEMENT = re.compile(r"^(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)\s+(.*)$")
RECT = re.compile(r"RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class Unreadable(Exception):
    pass


def section(text, name, path):
    match = re.search(r"^%s\s+(\d+)\s*;\s*$(.*?)^END %s\s*$" % (name, name), text, re.M | re.S)
    if not match:
        raise Unreadable("%s has no %s section" % (path, name))
    return int(match.group(1)), match.group(2)


def nets_of(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))
    count, body = section(text, "NETS", path)
    _, special = section(text, "SPECIALNETS", path)
    nets = {}
    for entry in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        statements = []
        # each wiring statement starts at + ROUTED, + FIXED or NEW and runs to the next one
        for piece in re.split(r"(?=\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b)", entry)[1:]:
            piece = " ".join(piece.split()).rstrip(";").strip()
            if not (piece.startswith("NEW") or re.match(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", piece)):
                continue
            # a property after the wiring (+ USE, + WEIGHT ...) ends the statement
            piece = re.split(r"\s\+\s*(?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]", piece)[0]
            match = STATEMENT.match(piece)
            if not match:
                raise Unreadable("%s: net %s: cannot read '%s'" % (path, name, piece[:80]))
            statements.append((match.group(1), match.group(2)))
        nets[name] = statements
    if len(nets) != count:
        raise Unreadable("%s: NETS says %d nets, %d read" % (path, count, len(nets)))
    return nets, " ".join(special.split())


def layers_of(statement, path, net):
    layer, rest = statement
    if layer not in ROUTING:
        raise Unreadable("%s: net %s: unknown routing layer %s" % (path, net, layer))
    found = set()
    # RECT ( dx1 dy1 dx2 dy2 ) is a patch of the statement's layer at its point
    rest, patches = RECT.subn(" ", rest)
    if patches:
        found.add(layer)
    points = POINT.findall(rest)
    tail = POINT.sub(" ", rest).split()
    # MASK and VIRTUAL are not used by this flow's router; refuse rather than misread them
    for word in tail:
        if word in ("MASK", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE") or word in "()":
            raise Unreadable("%s: net %s: '%s' is not read here" % (path, net, word))
    vias = [word for word in tail if not re.match(r"^-?\d+$", word)]
    if len(points) >= 2:
        found.add(layer)
    for via in vias:
        for prefix, via_layers in VIA_LAYERS:
            if via.startswith(prefix + "_"):
                found.update(via_layers)
                break
        else:
            raise Unreadable("%s: net %s: via %s has no known layers" % (path, net, via))
    if not points:
        raise Unreadable("%s: net %s: a statement on %s without a point" % (path, net, layer))
    return found


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    start_path, final_path = sys.argv[1:]
    try:
        start, start_special = nets_of(start_path)
        final, final_special = nets_of(final_path)
        changed = sorted(name for name in set(start) | set(final) if start.get(name) != final.get(name))
        every = set()
        rows = []
        for name in changed:
            before = set(start.get(name, []))
            after = set(final.get(name, []))
            added = after - before
            removed = before - after
            layers = set()
            for statement in added:
                layers |= layers_of(statement, final_path, name)
            for statement in removed:
                layers |= layers_of(statement, start_path, name)
            every |= layers
            status = "new" if name not in start else "gone" if name not in final else "changed"
            rows.append("%-32s %-8s %4d added %4d removed  %s" % (
                name, status, len(added), len(removed), " ".join(l for l in MASK_ORDER if l in layers)))
    except Unreadable as error:
        print("changed_layers: %s" % error)
        return 1
    print("nets in start %d, in final %d, wiring changed on %d" % (len(start), len(final), len(changed)))
    for row in rows:
        print(row)
    print("special nets: %s" % ("the same" if start_special == final_special else "changed"))
    print("layers of the changed wiring: %s" % (" ".join(l for l in MASK_ORDER if l in every) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
