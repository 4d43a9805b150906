#!/usr/bin/env python3
import math
import os
import re
import sys

import klayout.db as db

USAGE = "usage: check_abstract.py LEF DEF"
DESIGN = "burgee_smg"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
DIRECTIONS = {"in": "INPUT", "out": "OUTPUT"}
INTERFACE = "doc/interface.rst"
SETTINGS = "flow/settings.tcl"
PLATFORM = "flow/make_platform.py"
PDN = "flow/pdn.tcl"

failures = []


def fail(message):
    failures.append(message)


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))


def find(pattern, text, source, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        raise Unreadable("%s: no match for %s" % (source, pattern))
    return match


def to_dbu(value):
    return int(round(float(value) * 1000))


def um(value):
    return "%.3f" % (value / 1000.0)


def box_text(box):
    return "(%s %s) (%s %s)" % (um(box.left), um(box.bottom), um(box.right), um(box.top))


# references
def interface_ports():
    text = read(INTERFACE)
    table = find(r"^Ports\n-+\n(.*?)(?=^[^\s.])", text, INTERFACE, re.S | re.M).group(1)
    ports = []
    for row in re.split(r"^\s*\* - ", table, flags=re.M)[1:]:
        cells = [cell.strip() for cell in re.split(r"^\s*- ", row, flags=re.M)]
        if len(cells) < 3:
            raise Unreadable("%s: ports row with %d cells: %s" % (INTERFACE, len(cells), row.split("\n")[0]))
        if cells[0] == "port":
            continue
        names = re.findall(r"``(\w+)``", cells[0])
        directions = [DIRECTIONS.get(direction.strip()) for direction in cells[1].split(",")]
        widths = [int(width) for width in re.findall(r"\d+", cells[2])]
        if not names or len(names) != len(widths) or len(names) != len(directions) or None in directions:
            raise Unreadable("%s: ports row %s does not give one direction and width a port" % (INTERFACE, cells[0]))
        ports.extend(zip(names, widths, directions))
    if not ports:
        raise Unreadable("%s: empty ports table" % INTERFACE)
    return ports


def tcl_pairs(text, name):
    match = re.search(r"^set %s \{\n(.*?)^\}" % name, text, re.S | re.M)
    body = match.group(1) if match else find(r"^set %s \{(.*)\}\s*$" % name, text, SETTINGS, re.M).group(1)
    pairs = re.findall(r"(\w+)\s+(?:\{([^}]*)\}|(\w+))", body)
    return [(key, (braced or bare).split()) for key, braced, bare in pairs]


def settings():
    text = read(SETTINGS)
    edges = tcl_pairs(text, "pin_edges")
    layers = dict((key, value[0]) for key, value in tcl_pairs(text, "pin_layers"))
    values = {}
    for name in ("core_margin_x", "core_margin_y", "macro_halo"):
        values[name] = to_dbu(find(r"^set %s ([\d.]+)" % name, text, SETTINGS, re.M).group(1))
    if set(key for key, _ in edges) != set(layers):
        raise Unreadable("%s: pin_edges and pin_layers name different edges" % SETTINGS)
    values["clock_pin_layers"] = dict((key, value[0]) for key, value in tcl_pairs(text, "clock_pin_layers"))
    return edges, layers, values


def reserved_rule():
    text = read(PLATFORM)
    rule = {}
    for name in ("RESERVED_LAYER", "RESERVED_GROUP", "RESERVED_PERIOD"):
        rule[name] = find(r"^%s = \"?(\w+)\"?" % name, text, PLATFORM, re.M).group(1)
    tech_path = os.path.join(pdk_root(), "sky130A", "libs.ref", "sky130_fd_sc_hd", "techlef",
                             "sky130_fd_sc_hd__nom.tlef")
    tech = read(tech_path)
    layer = rule["RESERVED_LAYER"]
    body = find(r"^LAYER %s\b(.*?)^END %s" % (layer, layer), tech, tech_path, re.S | re.M).group(1)
    return {
        "layer": layer,
        "group": int(rule["RESERVED_GROUP"]),
        "period": int(rule["RESERVED_PERIOD"]),
        "pitch": to_dbu(find(r"PITCH ([\d.]+)", body, tech_path).group(1)),
        "offset": to_dbu(find(r"OFFSET ([\d.]+)", body, tech_path).group(1)),
        "wire": to_dbu(find(r"^\s*WIDTH ([\d.]+)", body, tech_path, re.M).group(1)),
    }


def strap_rule():
    text = read(PDN)
    line = find(r"^add_pdn_stripe -grid core -layer met5 (.*)$", text, PDN, re.M).group(1)
    figures = {}
    for name in ("width", "pitch", "offset"):
        figures[name] = to_dbu(find(r"-%s ([\d.]+)" % name, line, PDN).group(1))
    return figures


def pdk_root():
    if "PDK_ROOT" not in os.environ:
        raise Unreadable("PDK_ROOT is not set")
    return os.environ["PDK_ROOT"]


def macro_figures(master):
    path = os.path.join(pdk_root(), "sky130A", "libs.ref", "sky130_sram_macros", "lef", master + ".lef")
    text = read(path)
    width, height = find(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, path, re.M).groups()
    width = to_dbu(width)
    reach = 0
    for pin in ("vccd1", "vssd1"):
        body = find(r"^\s*PIN %s\b(.*?)^\s*END %s" % (pin, pin), text, path, re.S | re.M).group(1)
        for x0, x1 in re.findall(r"LAYER met4 ;\s*RECT\s+([\d.]+) [\d.]+ ([\d.]+) [\d.]+ ;", body):
            reach = max(reach, min(to_dbu(x1), width - to_dbu(x0)))
    if reach == 0:
        raise Unreadable("%s: no met4 supply ring" % path)
    return width, to_dbu(height), reach


def layout_macros(path):
    text = read(path)
    units = int(find(r"^UNITS DISTANCE MICRONS (\d+) ;", text, path, re.M).group(1))
    if units != 1000:
        raise Unreadable("%s: %d units a micron, expected 1000" % (path, units))
    die = find(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, path, re.M).groups()
    components = find(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, path, re.S | re.M).group(1)
    figures = {}
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (sky130_sram_\w+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
        if master not in figures:
            figures[master] = macro_figures(master)
        width, height, reach = figures[master]
        if orient in ("E", "W", "FE", "FW"):
            raise Unreadable("%s: macro %s is turned %s, lanes are defined for upright macros" % (path, name, orient))
        macros.append((name.replace("\\", ""), db.Box(int(x), int(y), int(x) + width, int(y) + height), reach))
    if not macros:
        raise Unreadable("%s: no SRAM macro in COMPONENTS" % path)
    return db.Box(*(int(value) for value in die)), macros


# abstract text
STATEMENTS = [
    ("top", r"VERSION [\d.]+ ;"),
    ("top", r"BUSBITCHARS \"\S\S\" ;"),
    ("top", r"DIVIDERCHAR \"\S\" ;"),
    ("top", r"UNITS"),
    ("units", r"DATABASE MICRONS (\d+) ;"),
    ("units", r"END UNITS"),
    ("top", r"MACRO (\S+)"),
    ("macro", r"CLASS BLOCK ;"),
    ("macro", r"FOREIGN (\S+) (\S+) (\S+) ;"),
    ("macro", r"ORIGIN (\S+) (\S+) ;"),
    ("macro", r"SIZE ([\d.]+) BY ([\d.]+) ;"),
    ("macro", r"SYMMETRY [XY R90 ]+;"),
    ("macro", r"PIN (\S+)"),
    ("pin", r"DIRECTION (INPUT|OUTPUT|INOUT) ;"),
    ("pin", r"USE (SIGNAL|CLOCK|POWER|GROUND) ;"),
    ("pin", r"PORT"),
    ("port", r"LAYER (\w+) ;"),
    ("port", r"RECT (\S+) (\S+) (\S+) (\S+) ;"),
    ("port", r"END"),
    ("pin", r"END (\S+)"),
    ("macro", r"OBS"),
    ("obs", r"LAYER (\w+) ;"),
    ("obs", r"RECT (\S+) (\S+) (\S+) (\S+) ;"),
    ("obs", r"END"),
    ("macro", r"END (\S+)"),
    ("top", r"END LIBRARY"),
]


def scan_text(path):
    # every line must be a known statement in its place
    text = read(path)
    state = "top"
    pins = []
    kinds = {}
    rects = {}
    layer = None
    macro = None
    size = None
    pin = None
    ended = False
    for number, raw in enumerate(text.split("\n"), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        for where, pattern in STATEMENTS:
            match = re.fullmatch(pattern, line) if where == state else None
            if match:
                break
        else:
            raise Unreadable("%s:%d: unparsed line in %s section: %s" % (path, number, state, line))
        keyword = line.split()[0]
        if state == "top" and keyword == "UNITS":
            state = "units"
        elif state == "units" and keyword == "DATABASE":
            if match.group(1) != "1000":
                raise Unreadable("%s:%d: %s units a micron, expected 1000" % (path, number, match.group(1)))
        elif state == "units":
            state = "top"
        elif state == "top" and keyword == "MACRO":
            if macro is not None:
                raise Unreadable("%s:%d: second macro %s" % (path, number, match.group(1)))
            macro = match.group(1)
            state = "macro"
        elif state == "top" and keyword == "END":
            ended = True
        elif state == "macro" and keyword == "SIZE":
            size = (to_dbu(match.group(1)), to_dbu(match.group(2)))
        elif state == "macro" and keyword == "PIN":
            pin = match.group(1)
            pins.append(pin)
            kinds[pin] = {}
            state = "pin"
        elif state == "macro" and keyword == "OBS":
            pin = None
            state = "obs"
        elif state == "macro" and keyword == "END":
            if match.group(1) != macro:
                raise Unreadable("%s:%d: END %s closes macro %s" % (path, number, match.group(1), macro))
            state = "top"
        elif state == "pin" and keyword in ("DIRECTION", "USE"):
            kinds[pin][keyword] = match.group(1)
        elif state == "pin" and keyword == "PORT":
            state = "port"
        elif state == "pin" and keyword == "END":
            if match.group(1) != pin:
                raise Unreadable("%s:%d: END %s closes pin %s" % (path, number, match.group(1), pin))
            state = "macro"
        elif state in ("port", "obs") and keyword == "LAYER":
            layer = match.group(1)
        elif state in ("port", "obs") and keyword == "RECT":
            if layer is None:
                raise Unreadable("%s:%d: RECT before any LAYER" % (path, number))
            key = (pin, layer)
            rects[key] = rects.get(key, 0) + 1
        elif state in ("port", "obs") and keyword == "END":
            state = "pin" if state == "port" else "macro"
            layer = None
    if state != "top" or not ended or macro is None or size is None:
        raise Unreadable("%s: abstract ends inside its %s section or lacks MACRO, SIZE or END LIBRARY" % (path, state))
    return macro, size, pins, kinds, rects


# abstract geometry
def read_abstract(path, macro):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.lefdef_config.pin_property_name = "pin"
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise Unreadable("KLayout cannot read %s: %s" % (path, error))
    cell = layout.cell(macro)
    if cell is None:
        raise Unreadable("KLayout read no cell %s from %s" % (macro, path))
    if abs(layout.dbu - 0.001) > 1e-9:
        raise Unreadable("KLayout read %s at %g um a unit" % (path, layout.dbu))
    pins = {}
    obstructions = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if "." not in name:
            continue
        layer, purpose = name.rsplit(".", 1)
        for shape in cell.shapes(index).each():
            if shape.is_text():
                continue
            if not shape.is_box():
                raise Unreadable("%s: shape on %s is not a rectangle" % (path, name))
            if purpose == "PIN":
                key = (shape.property("pin"), layer)
                pins.setdefault(key, []).append(shape.box)
            elif purpose == "OBS":
                obstructions.setdefault(layer, db.Region()).insert(shape.box)
            elif purpose != "LABEL":
                raise Unreadable("%s: unexpected %s shapes" % (path, name))
    return pins, obstructions


def merged(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(box)
    return region.merged()


def describe(region, limit=None):
    boxes = [polygon.bbox() for polygon in region.each_merged()]
    return [box_text(box) for box in boxes[:limit]]


# checks
def check_pins(pins, pin_order, kinds, ports, edges, layers, clock_pin_layers, die):
    expected = []
    for name, width, direction in ports:
        bits = [name] if width == 1 else ["%s[%d]" % (name, bit) for bit in range(width)]
        expected.extend(bits)
        for bit in bits:
            if bit in kinds and kinds[bit].get("DIRECTION") != direction:
                fail("pin %s is %s, the interface table has %s" % (bit, kinds[bit].get("DIRECTION"), direction))
            if bit in kinds and kinds[bit].get("USE") not in ("SIGNAL", "CLOCK"):
                fail("signal pin %s has use %s" % (bit, kinds[bit].get("USE")))
    for name, use in SUPPLIES.items():
        if name in kinds and kinds[name].get("USE") != use:
            fail("supply pin %s has use %s, expected %s" % (name, kinds[name].get("USE"), use))
        for (pin, layer), boxes in pins.items():
            if pin == name and layer != "met5":
                fail("supply pin %s has a shape on %s" % (name, layer))
    names = set(name for name, _ in pins)
    for name in expected + list(SUPPLIES):
        if name not in names:
            fail("pin %s is missing" % name)
    for name in sorted(names - set(expected) - set(SUPPLIES)):
        fail("pin %s is not in the interface table" % name)
    listed = [name for name in pin_order if name not in SUPPLIES]
    if [name for name in listed if name in expected] != [name for name in expected if name in listed]:
        fail("pins are not listed in the order of the interface table")

    port_edge = {}
    for edge, interfaces in edges:
        for interface in interfaces:
            port_edge[interface] = edge
    for name, _, _ in ports:
        if name not in port_edge:
            fail("port %s is on no edge of %s" % (name, SETTINGS))
    for edge, interfaces in edges:
        order = [name for name in expected if re.sub(r"\[\d+\]$", "", name) in interfaces]
        positions = []
        for name in order:
            shapes = [(layer, box) for (pin, layer), boxes in pins.items() if pin == name for box in boxes]
            if not shapes:
                continue
            planned = clock_pin_layers.get(name, layers[edge])
            for layer, box in shapes:
                if layer != planned:
                    fail("pin %s has a shape on %s, planned %s" % (name, layer, planned))
            on_edge = [box for layer, box in shapes if touches(box, edge, die)]
            if not on_edge:
                fail("pin %s is not on the %s edge" % (name, edge))
                continue
            box = on_edge[0]
            along = box.center().y if edge in ("west", "east") else box.center().x
            positions.append((name, along))
        for (first, first_at), (second, second_at) in zip(positions, positions[1:]):
            if second_at <= first_at:
                fail("pin %s at %s um is not past %s at %s um along the %s edge" %
                     (second, um(second_at), first, um(first_at), edge))


def check_cover(pins, obstructions, die):
    # below the reserved layer only the pins' own clearance may be left open
    for layer in ("met1", "met2", "met3"):
        clearance = merged(box.enlarged(1000, 1000) for (_, pin_layer), boxes in pins.items()
                           if pin_layer == layer for box in boxes)
        for text in describe(db.Region(die) - obstructions.get(layer, db.Region()) - clearance):
            fail("%s is open at %s, away from every pin" % (layer, text))
    for (name, layer), boxes in pins.items():
        covered = obstructions.get(layer, db.Region()) & merged(boxes)
        if name not in SUPPLIES and not covered.is_empty():
            fail("pin %s lies under the %s obstruction at %s" % (name, layer, describe(covered, 1)[0]))


def touches(box, edge, die):
    return {"west": box.left == die.left, "east": box.right == die.right,
            "south": box.bottom == die.bottom, "north": box.top == die.top}[edge]


def reserved_bands(rule, core):
    first = math.ceil((core.left - rule["offset"]) / rule["pitch"] - 1e-6)
    bands = []
    track = first
    while True:
        left = rule["offset"] + track * rule["pitch"] - rule["wire"] // 2
        right = left + (rule["group"] - 1) * rule["pitch"] + rule["wire"]
        if right > core.right:
            return bands
        bands.append((left, right))
        track += rule["period"]


def check_reserved(pins, obstructions, rule, core, die, halos):
    layer = rule["layer"]
    metal = obstructions.get(layer, db.Region()) + merged(box for (_, pin_layer), boxes in pins.items()
                                                         if pin_layer == layer for box in boxes)
    bands = reserved_bands(rule, core)
    if len(bands) < 2:
        raise Unreadable("%d reserved bands across the core" % len(bands))
    allowed = db.Region()
    for left, right in bands:
        # a band stops for the whole height of every halo that it touches, as the floorplan draws it
        span = db.Region(db.Box(left, core.bottom, right, core.top))
        for box in halos:
            if box.right > left and box.left < right:
                span -= db.Region(db.Box(left, box.bottom, right, box.top))
        for polygon in (span & metal).each_merged():
            fail("reserved %s group at x %s to %s um has an obstruction at %s" %
                 (layer, um(left), um(right), box_text(polygon.bbox())))
        allowed.insert(db.Box(left - rule["pitch"], die.bottom, right + rule["pitch"], die.top))
    allowed -= merged(halos)
    # a pin on the reserved layer keeps its own clearance open, as on the layers below
    allowed += merged(box.enlarged(1000, 1000) for (_, pin_layer), boxes in pins.items()
                      if pin_layer == layer for box in boxes)
    for text in describe(db.Region(die) - metal - allowed):
        fail("%s is open at %s, outside every reserved group" % (layer, text))


def check_straps(pins, obstructions, straps, core, macros, halo):
    # a lane runs between the macro's supply rings and takes in its halo above and below
    lanes = db.Region()
    for _, box, reach in macros:
        lanes.insert(db.Box(box.left + reach, box.bottom - halo, box.right - reach, box.top + halo))
    supply = {}
    for name in SUPPLIES:
        supply[name] = merged(box for (pin, layer), boxes in pins.items() if pin == name and layer == "met5" for box in boxes)
    for (pin, layer), boxes in pins.items():
        if layer == "met5" and pin not in SUPPLIES:
            fail("pin %s has a met5 shape" % pin)
    for name, region in supply.items():
        if region.is_empty():
            fail("supply pin %s has no met5 strap" % name)
    for text in describe(obstructions.get("met5", db.Region()) - supply["VDD"] - supply["VSS"]):
        fail("met5 obstruction at %s is not on a supply strap" % text)

    # rows of straps from the core's bottom edge, one net after the other
    half = straps["pitch"] // 2
    rows = db.Region()
    center = core.bottom + straps["offset"]
    previous = None
    while center + straps["width"] // 2 <= core.top:
        row = db.Box(core.left, center - straps["width"] // 2, core.right, center + straps["width"] // 2)
        rows.insert(row)
        center += half
        nets = [name for name in SUPPLIES if not (supply[name] & db.Region(row)).is_empty()]
        if len(nets) != 1:
            fail("met5 strap row at y %s um carries %s" % (um(row.center().y), " and ".join(nets) or "no supply"))
            previous = None
            continue
        if nets[0] == previous:
            fail("met5 strap row at y %s um repeats %s" % (um(row.center().y), previous))
        previous = nets[0]
        # the layout cuts a strap over the full width of every lane that it touches
        needed = db.Region(row)
        for lane in lanes.each():
            box = lane.bbox()
            if box.top > row.bottom and box.bottom < row.top:
                needed -= db.Region(db.Box(box.left, row.bottom, box.right, row.top))
        for text in describe(needed - supply[nets[0]], 3):
            fail("%s strap missing at %s" % (nets[0], text))
    metal = supply["VDD"] + supply["VSS"] + obstructions.get("met5", db.Region())
    for text in describe(metal - rows):
        fail("met5 at %s is off every strap row" % text)
    for text in describe(metal & lanes):
        fail("met5 at %s is inside a macro lane" % text)


def main():
    if len(sys.argv) != 3:
        print(USAGE)
        return 2
    lef_path, def_path = sys.argv[1:]
    try:
        ports = interface_ports()
        edges, layers, values = settings()
        rule = reserved_rule()
        straps = strap_rule()
        die, macros = layout_macros(def_path)
        macro, size, pin_order, kinds, rect_counts = scan_text(lef_path)
        pins, obstructions = read_abstract(lef_path, macro)
    except Unreadable as error:
        print("check_abstract: %s" % error)
        return 1

    read_counts = {key: len(boxes) for key, boxes in pins.items()}
    for layer, region in obstructions.items():
        read_counts[(None, layer)] = region.count()
    if read_counts != rect_counts:
        print("check_abstract: KLayout read %d rectangles from %s, the text holds %d" %
              (sum(read_counts.values()), lef_path, sum(rect_counts.values())))
        return 1

    if macro != DESIGN:
        fail("macro is %s, expected %s" % (macro, DESIGN))
    if db.Box(0, 0, size[0], size[1]) != die:
        fail("size %s x %s um differs from the layout's die %s" % (um(size[0]), um(size[1]), box_text(die)))
    core = db.Box(die.left + values["core_margin_x"], die.bottom + values["core_margin_y"],
                  die.right - values["core_margin_x"], die.top - values["core_margin_y"])
    halos = [box.enlarged(values["macro_halo"], values["macro_halo"]) for _, box, _ in macros]

    check_pins(pins, pin_order, kinds, ports, edges, layers, values["clock_pin_layers"], die)
    check_cover(pins, obstructions, die)
    check_reserved(pins, obstructions, rule, core, die, halos)
    check_straps(pins, obstructions, straps, core, macros, values["macro_halo"])

    for message in failures:
        print("FAIL %s" % message)
    summary = "%d pins, %d reserved groups, %d macros" % (len(pin_order), len(reserved_bands(rule, core)), len(macros))
    if failures:
        print("check_abstract: %d failures in %s (%s)" % (len(failures), lef_path, summary))
        return 1
    print("check_abstract: %s passed (%s)" % (lef_path, summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
