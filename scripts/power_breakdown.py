#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys
import time

LIBRARY = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
CLOCK_PINS = {"CLK", "CLK_N"}
BUFFER = re.compile(r"(bufbuf|bufinv|buf|inv|clkbuf|clkinvlp|clkinv|clkdlybuf4s\d+|clkdlyinv\w+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
FLOP = re.compile(r"(s|e|se)?df\w+_\d+$")
LATCH = re.compile(r"dl[xr]\w+_\d+$")
GATE = re.compile(r"s?dlclkp_\d+$")
PHYSICAL = re.compile(r"(fill|decap|tapvpwrvgnd|tap)_\d+$")
DIODE = re.compile(r"diode_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")

UNITS = [
    (r"u_job_intake/", "intake"),
    (r"u_convolver/chips/", "code generator"),
    (r"u_convolver/", "convolver"),
    (r"u_gram_seq/u_\w+_fetch/", "response fetch"),
    (r"u_gram_seq/", "sequencer"),
    (r"chain\[0\]\.u_pe/", "element 0"),
    (r"chain\[1\]\.u_pe/", "element 1"),
    (r"chain\[2\]\.u_pe/", "element 2"),
    (r"chain\[3\]\.u_pe/", "element 3"),
    (r"chain\[4\]\.u_pe/", "element 4"),
    (r"u_acc_xbar/", "crossbar"),
    (r"u_gram_port/", "Gram port"),
    (r"u_cfg_ring/", "ring"),
    (r"u_reset_sync/", "reset synchronizer"),
    (r"(gram_sram\[[0-7]\]\.u_gram|resp\[[01]\]\.u_resp)/u_macro$", "SRAM macros"),
    (r"(gram_sram\[[0-7]\]\.u_gram|resp\[[01]\]\.u_resp)/", "SRAM wrappers"),
]
UNIT_RULES = [(re.compile(pattern), label) for pattern, label in UNITS]
SHARED = "clock trunk (shared)"
PORTS = "port buffers"
FILL = "fill, taps, spares, diodes"
UNLOADED = "cells driving no load"
UNIT_ROWS = [label for _, label in UNITS] + [SHARED, PORTS, UNLOADED, FILL]

CLASS_ROWS = [
    "clock trunk and taps", "leaf buffers", "leaf-balance cells", "clock gates", "flops and latches",
    "hold buffers", "repair buffers", "scan buffers", "port buffers", "macros", "other logic", FILL,
]
REPAIR = re.compile(r"(wire|load_slew|max_cap|rebuffer|fanout)\d+$")
PORT_BUFFER = re.compile(r"(input|output)\d+$")


class Failure(Exception):
    pass


def short(cell):
    return cell[len(LIBRARY):] if cell.startswith(LIBRARY) else None


# netlist

def tokens_of(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure("cannot read %s (%s)" % (path, error.strerror))
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse_netlist(path):
    tokens = tokens_of(path)
    modules = {}
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise Failure("%s: expected '%s' but found '%s' near token %d" % (path, token, found, position))
        position += 1

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Failure("%s: unexpected end of file" % path)
        position += 1
        return tokens[position - 1]

    def range_():
        if tokens[position] != "[":
            return None
        expect("[")
        msb = int(take())
        expect(":")
        lsb = int(take())
        expect("]")
        return msb, lsb

    def expression():
        if tokens[position] == "{":
            expect("{")
            bits = []
            while True:
                bits.extend(expression())
                if tokens[position] == "}":
                    break
                expect(",")
            expect("}")
            return bits
        token = take()
        if "'" in token:
            width = int(token.split("'")[0] or 1)
            return [None] * width
        if token.isdigit():
            raise Failure("%s: unsized constant '%s' near token %d" % (path, token, position))
        name = name_of(token)
        if tokens[position] == "[":
            expect("[")
            high = int(take())
            if tokens[position] == ":":
                expect(":")
                low = int(take())
                expect("]")
                step = -1 if high >= low else 1
                return [("%s[%d]" % (name, bit), name) for bit in range(high, low + step, step)]
            expect("]")
            return [("%s[%d]" % (name, high), name)]
        return [(name, name)]

    def declaration(module, direction):
        width = range_()
        while True:
            name = name_of(take())
            if direction != "wire":
                module.directions[name] = direction
            if width:
                module.widths[name] = width
            if tokens[position] != ",":
                break
            expect(",")
        expect(";")

    while position < len(tokens):
        expect("module")
        module = Module(name_of(take()))
        if module.name in modules:
            raise Failure("%s: module %s defined twice" % (path, module.name))
        modules[module.name] = module
        if tokens[position] == "(":
            expect("(")
            while tokens[position] != ")":
                token = take()
                if token in ("input", "output", "inout"):
                    raise Failure("%s: module %s has ANSI-style ports" % (path, module.name))
                if token != ",":
                    module.ports.append(name_of(token))
            expect(")")
        expect(";")
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                declaration(module, token)
            elif token == "assign":
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    raise Failure("%s: assign of unequal widths in %s" % (path, module.name))
                module.assigns.extend(zip(left, right))
            elif token in ("reg", "parameter", "localparam", "defparam", "always", "initial"):
                raise Failure("%s: '%s' in module %s is not a netlist statement" % (path, token, module.name))
            else:
                cell = name_of(token)
                if tokens[position] == "#":
                    raise Failure("%s: parameterised instance of %s" % (path, cell))
                instance = name_of(take())
                expect("(")
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] != ".":
                        raise Failure("%s: instance %s connects by position" % (path, instance))
                    expect(".")
                    pin = take()
                    expect("(")
                    connections[pin] = expression() if tokens[position] != ")" else []
                    expect(")")
                    if tokens[position] == ",":
                        expect(",")
                expect(")")
                expect(";")
                module.instances.append((cell, instance, connections))
    if not modules:
        raise Failure("%s holds no module" % path)
    return modules


def expand(module, bits):
    result = []
    for bit in bits:
        if bit is None:
            result.append(None)
            continue
        net, base = bit
        width = module.widths.get(net) if net == base else None
        if width:
            step = -1 if width[0] >= width[1] else 1
            result.extend("%s[%d]" % (net, index) for index in range(width[0], width[1] + step, step))
        else:
            result.append(net)
    return result


class Design:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.output_ports = set()
        self.aliases = {}

    def alias(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def flatten(modules):
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Failure("netlist has %d top modules (%s)" % (len(tops), ", ".join(sorted(tops))))
    design = Design()
    top = modules[tops[0]]
    for port, direction in top.directions.items():
        if direction == "output":
            design.output_ports.update(expand(top, [(port, port)]))
    pending = []

    def place(module, prefix, binding):
        def net(bit):
            if bit is None:
                return None
            if bit in binding:
                return binding[bit]
            return prefix + bit

        for left, right in module.assigns:
            target, source = net(expand(module, [left])[0]), net(expand(module, [right])[0])
            if target is not None and source is not None and target != source:
                pending.append((target, source))
        for cell, instance, connections in module.instances:
            name = prefix + instance
            if cell in modules:
                child = modules[cell]
                inner = {}
                for pin, bits in connections.items():
                    if pin not in child.directions:
                        raise Failure("module %s has no port %s (instance %s)" % (cell, pin, name))
                    ports = expand(child, [(pin, pin)])
                    outer = [net(bit) for bit in expand(module, bits)]
                    if len(ports) != len(outer):
                        raise Failure("instance %s connects %d bits to port %s of %d" % (name, len(outer), pin, len(ports)))
                    inner.update(zip(ports, outer))
                place(child, name + "/", inner)
                continue
            if name in design.cells:
                raise Failure("instance %s appears twice" % name)
            design.cells[name] = cell
            pins = {}
            for pin, bits in connections.items():
                nets = [net(bit) for bit in expand(module, bits)]
                pins[pin] = nets
                for wire in nets:
                    if wire is None:
                        continue
                    if pin in OUTPUT_PINS:
                        if wire in design.drivers:
                            raise Failure("net %s has two drivers (%s and %s)" % (wire, design.drivers[wire], name))
                        design.drivers[wire] = name
                    else:
                        design.loads[wire].append((name, pin))
            design.pins[name] = pins

    place(top, "", {})

    # assigned nets share the driver and loads of their source
    for target, source in pending:
        design.aliases[target] = source
    for target in list(design.aliases):
        source = design.alias(target)
        if target in design.drivers:
            design.drivers[source] = design.drivers.pop(target)
        if target in design.loads:
            design.loads[source].extend(design.loads.pop(target))
        if target in design.output_ports:
            design.output_ports.add(source)
    for name, pins in design.pins.items():
        for pin, nets in pins.items():
            pins[pin] = [design.alias(wire) if wire is not None else None for wire in nets]
    return design, len(modules)


def fanout(design, instance):
    loads = []
    seen = set()
    queue = [wire for pin, nets in design.pins[instance].items() if pin in OUTPUT_PINS for wire in nets if wire]
    while queue:
        wire = queue.pop()
        if wire in seen:
            continue
        seen.add(wire)
        if wire in design.output_ports:
            loads.append((None, wire))
        for load, pin in design.loads.get(wire, ()):
            base = short(design.cells[load]) or ""
            if DIODE.match(base):
                continue
            if BUFFER.match(base):
                queue.extend(wire for pin, nets in design.pins[load].items() if pin in OUTPUT_PINS for wire in nets if wire)
            else:
                loads.append((load, pin))
    return loads


# power table

def read_table(path):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        raise Failure("cannot read %s (%s)" % (path, error.strerror))
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure("%s: unexpected header %s" % (path, "\t".join(header)))
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                raise Failure("%s:%d: the table ends inside a line" % (path, number))
            fields = line[:-1].split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                raise Failure("%s:%d: cannot read '%s'" % (path, number, line[:-1][:120]))
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Failure("%s:%d: total_w is not the sum of its parts" % (path, number))
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise Failure("%s holds no instance" % path)
    return rows


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rates = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure("cannot read %s (%s)" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line)
            if not match:
                raise Failure("%s:%d: cannot read '%s'" % (path, number, line[:120]))
            try:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
            except ValueError:
                raise Failure("%s:%d: bad toggle rate '%s'" % (path, number, match.group(2)))
        else:
            raise Failure("%s ends before the loop that applies the activity" % path)
    if not rates.get("clk"):
        raise Failure("%s gives no toggle rate for clk" % path)
    return rates


# classes and units

def class_of(instance, cell, total):
    leaf = instance.rsplit("/", 1)[-1]
    base = short(cell)
    top = "/" not in instance
    if base is None:
        if leaf == "u_macro" and cell.startswith("sky130_sram_"):
            return "macros"
        raise Failure("instance %s of cell %s is neither a library cell nor an SRAM macro" % (instance, cell))
    if leaf == "u_macro":
        raise Failure("instance %s is named as a macro but is a %s" % (instance, cell))
    if (top and re.match(r"(FILLER|TAP|spare|ANTENNA)_", leaf)) or PHYSICAL.match(base) or DIODE.match(base):
        return FILL
    if top and re.match(r"clk_(trunk|tap)", leaf):
        return "clock trunk and taps"
    if top and leaf.startswith("clk_leaf_"):
        return "leaf buffers"
    if top and leaf.startswith(("clk_delay_", "clk_drive_")):
        return "leaf-balance cells"
    if GATE.match(base):
        return "clock gates"
    if FLOP.match(base) or LATCH.match(base):
        return "flops and latches"
    if re.match(r"(hold\d+$|eco_)", leaf) and base.startswith("dlygate4sd3_"):
        return "hold buffers"
    if REPAIR.match(leaf) or (leaf.startswith("eco_") and BUFFER.match(base)):
        return "repair buffers"
    if leaf.startswith("scan_") and BUFFER.match(base):
        return "scan buffers"
    if top and PORT_BUFFER.match(leaf):
        return "port buffers"
    if total != 0:
        return "other logic"
    raise Failure("instance %s (%s) matches no class and has no power" % (instance, cell))


def unit_of_name(instance):
    for rule, label in UNIT_RULES:
        if rule.match(instance):
            return label
    raise Failure("instance %s belongs to no known unit" % instance)


def attribute(design, classes, rows):
    owners = {}
    busy = set()

    def owner(instance):
        if instance in owners:
            return owners[instance]
        if "/" in instance:
            return unit_of_name(instance)
        kind = classes.get(instance)
        if kind == FILL:
            owners[instance] = FILL
        elif kind == "port buffers":
            owners[instance] = PORTS
        else:
            if instance in busy:
                raise Failure("loop of top-level cells through %s" % instance)
            busy.add(instance)
            counts = collections.Counter(PORTS if load is None else owner(load) for load, _ in fanout(design, instance))
            busy.discard(instance)
            if not counts:
                owners[instance] = UNLOADED
            elif kind == "clock trunk and taps" and len(counts) > 1:
                owners[instance] = SHARED
            else:
                owners[instance] = max(counts, key=lambda label: (counts[label], -UNIT_ROWS.index(label)))
        return owners[instance]

    return {row[0]: owner(row[0]) for row in rows}


# clock gates

def gating(design, classes, rates):
    clock = rates["clk"]
    gates = {}
    gated = {}
    for instance, cell in design.cells.items():
        base = short(cell) or ""
        if not GATE.match(base):
            continue
        key = instance.replace("/", ".") + ".GCLK"
        if key not in rates:
            raise Failure("activity file gives no toggle rate for %s" % key)
        count = 0
        for load, pin in fanout(design, instance):
            if load is not None and pin in CLOCK_PINS and FLOP.match(short(design.cells[load]) or "") \
                    and classes.get(load) == "flops and latches":
                gated[load] = instance
                count += 1
        gates[instance] = (count, rates[key] / clock)
    return gates, gated


# output

def table(headers, body, footer=None):
    lines = [headers] + body + ([footer] if footer else [])
    widths = [max(len(line[column]) for line in lines) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def format_(line):
        cells = [line[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(line[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    text = [rule, format_(headers), rule] + [format_(line) for line in body]
    if footer:
        text += [rule.replace("=", "-"), format_(footer)]
    return "\n".join(text + [rule])


def sums(rows, key):
    totals = collections.OrderedDict()
    for row in rows:
        entry = totals.setdefault(key(row), [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += row[index + 2]
    return totals


def power_lines(order, totals, grand, with_count):
    body = []
    for label in order:
        if label not in totals:
            continue
        count, internal, switching, leakage, total = totals[label]
        line = [label] + ([str(count)] if with_count else [])
        line += ["%.3f" % (value * 1000) for value in (internal, switching, leakage, total)]
        line.append("%.1f" % (100 * total / grand))
        body.append(line)
    return body


def main():
    parser = argparse.ArgumentParser(description="usage: power_breakdown.py --instances power/instances.tsv "
                                     "--netlist final.v --activity activity/activity.tcl [--window-ns NS] [--csv FILE]")
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--window-ns", type=float)
    parser.add_argument("--csv")
    arguments = parser.parse_args()
    start = time.time()

    modules = parse_netlist(arguments.netlist)
    design, module_count = flatten(modules)
    rows = read_table(arguments.instances)
    rates = read_activity(arguments.activity)

    # match the table to the netlist
    listed = set()
    physical = 0
    for instance, cell, *_ in rows:
        if instance in listed:
            raise Failure("instance %s is listed twice in %s" % (instance, arguments.instances))
        listed.add(instance)
        if instance in design.cells:
            if design.cells[instance] != cell:
                raise Failure("instance %s is a %s in the table but a %s in the netlist" % (instance, cell, design.cells[instance]))
        elif PHYSICAL.match(short(cell) or ""):
            physical += 1
        else:
            raise Failure("instance %s of the power table is missing from the netlist" % instance)
    missing = [name for name in design.cells if name not in listed]
    if missing:
        raise Failure("%d netlist instances have no power row, e.g. %s" % (len(missing), missing[0]))

    classes = {row[0]: class_of(row[0], row[1], row[5]) for row in rows}
    owners = attribute(design, classes, rows)
    grand = sum(row[5] for row in rows)
    headers = ["unit", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]
    units = sums(rows, lambda row: owners[row[0]])
    footer = ["total"] + ["%.3f" % (sum(entry[index] for entry in units.values()) * 1000) for index in range(1, 5)] + ["100.0"]
    print("Power by unit, %s" % arguments.instances)
    if arguments.window_ns:
        print("window %.2f ns (the table holds mean power over it)" % arguments.window_ns)
    print()
    print(table(headers, power_lines(UNIT_ROWS, units, grand, False), footer))
    print()
    print("Top-level cells go to the unit that owns most of the non-buffer loads reached from their output "
          "through buffers and inverters, clock trunk cells whose loads lie in several units are shared, and "
          "SRAM wrappers exclude their macros.")
    unloaded = sorted(name for name, label in owners.items() if label == UNLOADED)
    if unloaded:
        print("Cells driving no load: %s." % ", ".join(unloaded))
    print()

    kinds = sums(rows, lambda row: classes[row[0]])
    footer = ["total", str(len(rows))] + footer[1:]
    print(table(["class", "count"] + headers[1:], power_lines(CLASS_ROWS, kinds, grand, True), footer))
    latches = collections.Counter(short(row[1]) for row in rows
                                  if LATCH.match(short(row[1]) or "") and classes[row[0]] == "flops and latches")
    print()
    if latches:
        print("Flops and latches include %d latches (%s)." % (sum(latches.values()), ", ".join(sorted(latches))))
    print("The %d physical-only cells (fill and taps) of the table are not in the netlist." % physical)
    print()

    gates, gated = gating(design, classes, rates)
    flops = [row[0] for row in rows if classes[row[0]] == "flops and latches" and FLOP.match(short(row[1]) or "")]
    if not flops:
        raise Failure("the netlist holds no flop")
    busy = [flop for flop in gated if gates[gated[flop]][1] > 0.9]
    summary = [
        ["flops", str(len(flops)), "100.0"],
        ["behind a clock gate", str(len(gated)), "%.1f" % (100 * len(gated) / len(flops))],
        ["gate enabled over 90%", str(len(busy)), "%.1f" % (100 * len(busy) / len(gated) if gated else 0)],
    ]
    print("Clock gating, clk toggles at %.4g per second" % rates["clk"])
    print()
    print(table(["flops", "count", "share %"], summary))
    print()
    ranked = sorted(gates.items(), key=lambda item: (-item[1][0], item[0]))[:10]
    print(table(["gate", "flops", "enabled %"], [[name, str(count), "%.1f" % (100 * fraction)] for name, (count, fraction) in ranked]))
    print()
    histogram = [0] * 10
    for flop, gate in gated.items():
        histogram[min(int(gates[gate][1] * 10), 9)] += 1
    bins = [["%d-%d%%" % (10 * index, 10 * index + 10), str(histogram[index]),
             "%.1f" % (100 * histogram[index] / len(gated) if gated else 0)] for index in range(10)]
    print(table(["enabled", "flops", "share %"], bins))
    print()
    print("%d gates, %d drive no flop; share %% is of gated flops." % (len(gates), sum(1 for count, _ in gates.values() if not count)))

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "row", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"])
            for name, totals, order in (("unit", units, UNIT_ROWS), ("class", kinds, CLASS_ROWS)):
                for line in power_lines(order, totals, grand, True):
                    writer.writerow([name] + line)
            for line in summary:
                writer.writerow(["gating", line[0], line[1], "", "", "", "", line[2]])
            for line in bins:
                writer.writerow(["enabled", line[0], line[1], "", "", "", "", line[2]])

    print()
    print("netlist: %d module%s, %d instances; table: %d rows; %.1f s"
          % (module_count, "" if module_count == 1 else "s", len(design.cells), len(rows), time.time() - start))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit("power_breakdown: " + str(failure))
