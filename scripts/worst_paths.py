#!/usr/bin/env python3
"""Worst timing paths of a sign-off run, with where their delay goes.

Reads the setup.rpt and hold.rpt that the sign-off command writes for each mode and corner
(full path reports with the clock network expanded), and prints the three worst paths of each
as one row: start, end, slack, the launch and capture clock latencies, the data path's delay
split into cells and the buffers that the flow inserted, and its slowest stage. It judges
nothing. A missing report, or one in which no path can be read, stops it with an error.

usage: worst_paths.py SIGNOFF_DIR [MODE ...]
"""
import os
import re
import sys

CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
INSERTED = re.compile(r"^(wire|load_slew|rebuffer|split|clone|hold|input|output|max_length|buffer)\d*")
STAGE = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


class Unreadable(Exception):
    pass


def paths_of(path):
    if not os.path.isfile(path):
        raise Unreadable("%s is missing" % path)
    text = open(path).read()
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    paths = []
    for block in blocks:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            raise Unreadable("%s: a path without start, end or slack" % path)
        halves = block.split("data arrival time")
        if len(halves) < 2:
            raise Unreadable("%s: path to %s has no data arrival" % (path, end.group(1)))
        launch = halves[0]
        capture = halves[1]
        data = []
        for line in launch.splitlines():
            match = STAGE.match(line)
            if match:
                slew, delay, time, pin, cell = match.groups()
                data.append((pin, cell, float(delay), float(time)))
        # the launch clock ends at the first register clock pin or at the input's external delay
        clock_end = 0.0
        for line in launch.splitlines():
            found = re.match(r"^\s+(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+/(?:CLK|clk\d|GATE)\S*)\s", line)
            if found:
                clock_end = float(found.group(2))
                break
            found = re.match(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+input external delay", line)
            if found:
                clock_end = float(found.group(2))
                break
        launch_edge = re.search(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", launch, re.M)
        launch_edge = float(launch_edge.group(2)) if launch_edge else 0.0
        arrival = re.search(r"^\s+(-?[\d.]+)\s+data arrival time", block, re.M)
        arrival = float(arrival.group(1)) if arrival else None
        capture_clock = None
        for line in capture.splitlines():
            found = re.match(r"^\s+(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+/(?:CLK|clk\d|CLK_N|GATE)\S*)\s", line)
            if found:
                capture_clock = float(found.group(2))
        period = re.search(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", capture, re.M)
        edge = float(period.group(2)) if period else 0.0
        after = [s for s in data if s[3] > clock_end + 1e-9]
        cells = sum(s[2] for s in after)
        inserted = sum(s[2] for s in after if INSERTED.match(s[0].split("/")[-2] if "/" in s[0] else s[0]))
        slowest = max(after, key=lambda s: s[2]) if after else None
        paths.append({
            "start": start.group(1), "end": end.group(1), "slack": float(slack.group(1)),
            "launch": clock_end - launch_edge, "capture": None if capture_clock is None else capture_clock - edge,
            "data": None if arrival is None else arrival - clock_end, "inserted": inserted,
            "stages": len(after), "slowest": slowest,
        })
    if not paths:
        raise Unreadable("%s holds no path" % path)
    return paths


def describe(path):
    slowest = path["slowest"]
    text = "slowest %s %.3f" % (slowest[0].rsplit("/", 1)[0], slowest[2]) if slowest else "no stage"
    capture = "-" if path["capture"] is None else "%.3f" % path["capture"]
    data = "-" if path["data"] is None else "%.3f" % path["data"]
    return "%8.3f  %s -> %s | clock %.3f/%s, data %s in %d stages, %.3f in inserted buffers, %s" % (
        path["slack"], path["start"], path["end"], path["launch"], capture, data, path["stages"],
        path["inserted"], text)


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip().splitlines()[-1])
        return 2
    root = os.path.join(sys.argv[1], "timing")
    modes = sys.argv[2:] or sorted(os.listdir(root)) if os.path.isdir(root) else []
    if not modes:
        print("worst_paths: no timing folder in %s" % sys.argv[1])
        return 1
    try:
        for mode in modes:
            for corner in CORNERS:
                for check in ("setup", "hold"):
                    paths = sorted(paths_of(os.path.join(root, mode, corner, check + ".rpt")), key=lambda p: p["slack"])
                    print("%s %s %s" % (mode, corner, check))
                    for path in paths[:3]:
                        print("  " + describe(path))
    except Unreadable as error:
        print("worst_paths: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
