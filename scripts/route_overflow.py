#!/usr/bin/env python3
"""Overflow of a global route by layer and by floorplan region.

Usage: route_overflow.py STAGE_LOG CONGESTION_REPORT FLOORPLAN_REPORT

The layer table is the first final congestion report in the stage's log, which is the route
before any repair. Regions come from the macro places in the floorplan report, and each
congested routing cell that the router's report lists is counted in the region of its centre.
"""
import re
import sys

HALO = 10.0


def fail(message):
    sys.exit("route_overflow: " + message)


def layer_table(path):
    lines = open(path).read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if "GRT-0096" in line)
    except StopIteration:
        fail("%s has no final congestion report" % path)
    rows = []
    for line in lines[start + 1:]:
        match = re.match(r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
        if match:
            rows.append((match.group(1), int(match.group(2)), int(match.group(3)), float(match.group(4)),
                         int(match.group(7))))
            if match.group(1) == "Total":
                return rows
    fail("%s: congestion table has no Total row" % path)


def macros(path):
    found = []
    for line in open(path):
        match = re.match(r"^(\S+)\s+(R0|MX|MY|R180)\s+([\d.]+)\s+([\d.]+)$", line.strip())
        if match:
            name = match.group(1).replace("\\", "")
            found.append((name, float(match.group(3)), float(match.group(4))))
    if len(found) != 10:
        fail("%s lists %d macros, expected 10" % (path, len(found)))
    return found


def regions(placed):
    gram = [m for m in placed if m[0].startswith("gram_sram")]
    response = [m for m in placed if m[0].startswith("resp")]
    width, height = 479.78, 397.5
    gram_x0 = min(m[1] for m in gram)
    gram_x1 = max(m[1] for m in gram) + width
    west_right = min(m[1] for m in gram) + width
    east_left = max(m[1] for m in gram)
    rows = sorted({m[2] for m in gram})
    response_x0 = min(m[1] for m in response)
    response_x1 = max(m[1] for m in response) + 683.1
    boxes = [(m[0], m[1], m[2], m[1] + (width if m[0].startswith("gram") else 683.1),
              m[2] + (height if m[0].startswith("gram") else 416.54)) for m in placed]

    def region(x, y):
        for name, x0, y0, x1, y1 in boxes:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return "macro pins"
        if x < response_x0 - HALO:
            return "west strip"
        if x <= response_x1 + HALO:
            return "response column"
        if x > gram_x1 + HALO:
            return "east strip"
        if x < gram_x0 - HALO - 30.0:
            return "centre"
        if west_right + HALO < x < east_left - HALO:
            inside = any(row <= y <= row + height for row in rows)
            if inside:
                return "Gram middle channel"
        if y < rows[0]:
            return "Gram south band"
        if y > rows[-1] + height:
            return "Gram north band"
        for index in range(1, len(rows)):
            if rows[index - 1] + height <= y <= rows[index]:
                return "Gram row channel %d" % index
        return "Gram column edges"

    return region


def congested(path, region):
    counts = {}
    text = open(path).read()
    entries = re.findall(r"violation type: (\w+) congestion.*?overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                         text, re.S)
    if text.count("violation type") != len(entries):
        fail("%s: %d entries, %d parsed" % (path, text.count("violation type"), len(entries)))
    for direction, overflow, x0, y0, x1, y1 in entries:
        key = (region((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2), direction.lower())
        cells, total = counts.get(key, (0, 0))
        counts[key] = (cells + 1, total + int(overflow))
    return counts


def main():
    if len(sys.argv) != 4:
        fail("usage: route_overflow.py STAGE_LOG CONGESTION_REPORT FLOORPLAN_REPORT")
    table = layer_table(sys.argv[1])
    print("global route before repair, overflow by layer")
    print("%-6s %10s %10s %8s %9s" % ("layer", "resource", "demand", "usage", "overflow"))
    for name, resource, demand, usage, overflow in table:
        print("%-6s %10d %10d %7.2f%% %9d" % (name, resource, demand, usage, overflow))
    # The router writes no congestion report for a route without overflow, so a report beside
    # such a route is an earlier run's.
    if table[-1][4] == 0:
        counts = {}
    else:
        counts = congested(sys.argv[2], regions(macros(sys.argv[3])))
    print("congested routing cells listed by the router, by region")
    if not counts:
        print("  none")
    for (name, direction), (cells, total) in sorted(counts.items()):
        print("  %-24s %-10s %4d cells, overflow %d" % (name, direction, cells, total))


if __name__ == "__main__":
    main()
