#!/usr/bin/env python3
"""Track usage over the factor banks"""

import argparse
import re
import sys
from collections import Counter, defaultdict

HORIZONTAL = {"M2", "M4", "M6"}
VERTICAL = {"M3", "M5", "M7"}
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
BANK_MASTER = "fakeregfile_128x64"
BANK_SIZE = (8.36, 33.6)


def parse_arguments():
    parser = argparse.ArgumentParser(description="wire usage of each layer over the factor banks of a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="a fixed window in um, reported beside the banks")
    parser.add_argument("--units", help="table of instance, master and unit, as scripts/cell_units.py writes it")
    parser.add_argument("--report", help="file for the report (default stdout)")
    return parser.parse_args()


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Return units, tracks, bank boxes, instances by net and wire segments by net"""
    scale = None
    tracks = defaultdict(list)
    banks = []
    net_pins = {}
    net_wires = {}
    section = None
    statement = []
    with open(path) as channel:
        for line in channel:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("TRACKS"):
                    fields = line.split()
                    tracks[fields[8]].append((fields[1], int(fields[2]), int(fields[4]), int(fields[6])))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                if match and match.group(2) == BANK_MASTER:
                    x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
                    banks.append((unescape(match.group(1)), x, y, x + BANK_SIZE[0], y + BANK_SIZE[1]))
            elif section == "nets":
                parse_net(text, scale, net_pins, net_wires)
    if scale is None:
        sys.exit("track_usage: no UNITS line in " + path)
    return scale, tracks, banks, net_pins, net_wires


def parse_net(text, scale, net_pins, net_wires):
    head = re.match(r"\s*-\s+(\S+)", text)
    if not head:
        return
    name = unescape(head.group(1))
    routed = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+", text, maxsplit=1)
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routed[0])
    net_pins[name] = [unescape(inst) for inst, _ in pins if inst != "PIN"]
    if len(routed) < 2:
        return
    segments = []
    for piece in re.split(r"\bNEW\s+", routed[1]):
        fields = piece.split()
        if not fields or fields[0] not in LAYERS:
            continue
        layer = fields[0]
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
            last = points[-1] if points else (None, None)
            px = last[0] if x == "*" else int(x) / scale
            py = last[1] if y == "*" else int(y) / scale
            points.append((px, py))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 or y0 != y1:
                segments.append((layer, x0, y0, x1, y1))
    net_wires[name] = segments


def track_count(tracks, layer, low, high, horizontal):
    """Number of preferred-direction tracks of a layer between two coordinates"""
    axis = "Y" if horizontal else "X"
    positions = set()
    for direction, start, count, step in tracks.get(layer, []):
        if direction != axis:
            continue
        for index in range(count):
            position = start + index * step
            positions.add(position)
    return sum(1 for position in positions if low <= position / 1000.0 < high)


def clipped_length(segment, box):
    layer, x0, y0, x1, y1 = segment
    bx0, by0, bx1, by1 = box
    if y0 == y1:
        if not by0 <= y0 < by1:
            return 0.0
        return max(0.0, min(max(x0, x1), bx1) - max(min(x0, x1), bx0))
    if x0 == x1:
        if not bx0 <= x0 < bx1:
            return 0.0
        return max(0.0, min(max(y0, y1), by1) - max(min(y0, y1), by0))
    return 0.0


def usage(tracks, net_wires, boxes):
    """Wire length over capacity for each layer, summed over boxes"""
    used = Counter()
    capacity = Counter()
    for box in boxes:
        bx0, by0, bx1, by1 = box
        for layer in LAYERS:
            horizontal = layer in HORIZONTAL
            if horizontal:
                capacity[layer] += track_count(tracks, layer, by0, by1, True) * (bx1 - bx0)
            else:
                capacity[layer] += track_count(tracks, layer, bx0, bx1, False) * (by1 - by0)
    for segments in net_wires.values():
        for segment in segments:
            layer = segment[0]
            if (layer in HORIZONTAL and segment[2] != segment[4]) or (layer in VERTICAL and segment[1] != segment[3]):
                continue
            for box in boxes:
                used[segment[0]] += clipped_length(segment, box)
    return used, capacity


def crossing_nets(net_wires, box):
    """Nets whose wires span the box from its west to its east edge"""
    bx0, by0, bx1, by1 = box
    found = []
    for name, segments in net_wires.items():
        spans = []
        for layer, x0, y0, x1, y1 in segments:
            if y0 == y1 and by0 <= y0 < by1:
                spans.append((min(x0, x1), max(x0, x1)))
        if not spans:
            continue
        spans.sort()
        reach = None
        for low, high in spans:
            if reach is None:
                if low > bx0:
                    break
                reach = high
            elif low <= reach:
                reach = max(reach, high)
        if reach is not None and reach >= bx1:
            found.append(name)
    return found


def read_units(path):
    units = {}
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if line.startswith("#") or len(fields) < 3:
                continue
            units[unescape(fields[0])] = fields[2]
    return units


def net_unit(pins, units):
    counts = Counter(units.get(inst, "unassigned") for inst in pins)
    counts.pop("unassigned", None)
    if not counts:
        return "unassigned"
    return counts.most_common(1)[0][0]


def main():
    arguments = parse_arguments()
    scale, tracks, banks, net_pins, net_wires = read_def(arguments.def_file)
    if len(banks) != 4:
        sys.exit("track_usage: %d factor banks in %s, expected 4" % (len(banks), arguments.def_file))
    print("track_usage: %d nets with wires, %d factor banks" % (len(net_wires), len(banks)), file=sys.stderr)
    lines = []
    regions = [("banks", [bank[1:] for bank in banks])]
    if arguments.window:
        regions.append(("window %.1f %.1f %.1f %.1f" % tuple(arguments.window), [tuple(arguments.window)]))
    for bank in banks:
        lines.append("bank %s at %.3f %.3f" % (bank[0], bank[1], bank[2]))
    lines.append("")
    lines.append("%-34s %s" % ("region", " ".join("%7s" % layer for layer in LAYERS)))
    for label, boxes in regions:
        used, capacity = usage(tracks, net_wires, boxes)
        shares = []
        for layer in LAYERS:
            shares.append("%6.1f%%" % (100.0 * used[layer] / capacity[layer]) if capacity[layer] else "    n/a")
        lines.append("%-34s %s" % (label, " ".join(shares)))
    if arguments.window:
        box = tuple(arguments.window)
        crossing = crossing_nets(net_wires, box)
        lines.append("")
        lines.append("nets crossing the window from west to east: %d" % len(crossing))
        if arguments.units:
            units = read_units(arguments.units)
            by_unit = Counter(net_unit(net_pins.get(name, []), units) for name in crossing)
            for unit, count in by_unit.most_common():
                lines.append("  %-28s %5d" % (unit, count))
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as channel:
            channel.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
