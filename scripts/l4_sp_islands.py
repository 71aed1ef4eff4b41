#!/usr/bin/env python3
"""Spare-cell island grid of the four-lane tile.

Usage: l4_sp_islands.py MACROS_DEF REGIONS ISLANDS

Chooses island places, free of the memories' halos and pin channels, so that every
region's reach, moves points off the memories' keep-outs, adds islands where
an island with a link-clock flip-flop where the region asks for one), taking
the place that reaches most open points first, and writes the table ISLANDS.
"""

import re
import sys

import numpy

ISLAND_WIDTH = 3.51
ISLAND_HEIGHT = 0.54
ROW_HEIGHT = 0.27
SITE = 0.054
# Halo around each memory, and the pin channel on its pin edge
HALO = 2.0
CHANNEL = 6.0
# Each island aims this far inside its region's reach, for the island's own extent and its legalisation
REACH_MARGIN = 1.75
SAMPLE_STEP = 1.0
CANDIDATE_STEP = 1.08


def read_def(path):
    units = 1000
    macros = []
    core = None
    with open(path) as channel:
        text = channel.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+)", text, re.M)
    xs, ys = [], []
    for x, y, count, _, step in rows:
        x, y = int(x) / units, int(y) / units
        xs += [x, x + int(count) * int(step) / units]
        ys += [y, y + ROW_HEIGHT]
    core = (min(xs), min(ys), max(xs), max(ys))
    sizes = {"fakeram_256x64": (16.72, 42.0), "fakeram_256x128": (16.72, 84.0),
             "fakeregfile_64x64": (8.36, 28.0), "fakeregfile_128x64": (8.36, 33.6)}
    for master, x, y, orient in re.findall(r"^\s*- \S+ (fake\w+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+)", text, re.M):
        width, height = sizes[master]
        x, y = int(x) / units, int(y) / units
        # The memories' pins are on their west edge, and on the east edge when mirrored
        west = HALO + (CHANNEL if orient in ("N", "FS") else 0)
        east = HALO + (CHANNEL if orient in ("FN", "S") else 0)
        macros.append((x - west, y - HALO, x + width + east, y + height + HALO, x, y, x + width, y + height))
    if not macros:
        sys.exit(f"l4_sp_islands: no memory in {path}")
    return core, macros


def read_regions(path):
    regions = []
    with open(path) as channel:
        for line in channel:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            name, reach, clocks = fields[0], float(fields[1]), fields[2]
            box = tuple(float(value) for value in fields[3:7])
            regions.append((name, reach, clocks, box))
    return regions


def region_of(regions, x, y):
    for region in regions:
        x0, y0, x1, y1 = region[3]
        if x0 <= x < x1 and y0 <= y < y1:
            return region
    return regions[-1]


def blocked(macros, core, x, y):
    if x < core[0] or x + ISLAND_WIDTH > core[2] or y < core[1] or y + ISLAND_HEIGHT > core[3]:
        return True
    for x0, y0, x1, y1, *_ in macros:
        if x + ISLAND_WIDTH > x0 and x < x1 and y + ISLAND_HEIGHT > y0 and y < y1:
            return True
    return False


def snap(core, x, y):
    x = core[0] + round((x - core[0]) / SITE) * SITE
    y = core[1] + round((y - core[1]) / (2 * ROW_HEIGHT)) * 2 * ROW_HEIGHT
    return x, y


def in_rows(macros, core, x, y):
    if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
        return False
    for *_, x0, y0, x1, y1 in macros:
        # Rows stop at the halo
        if x0 - HALO <= x <= x1 + HALO and y0 - HALO <= y <= y1 + HALO:
            return False
    return True


def clocks_at(regions, x, y):
    region = region_of(regions, x, y)
    return region[0], ("clk_core", "clk_link") if "clk_link" in region[2].split(",") else ("clk_core", "clk_core")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    core, macros = read_def(sys.argv[1])
    regions = read_regions(sys.argv[2])
    print(f"l4_sp_islands: core {core}, {len(macros)} memories, {len(regions)} regions")

    # Row points to reach, with the distance that each may be from an island's centre
    points, limits, link = [], [], []
    y = core[1] + ROW_HEIGHT / 2
    while y < core[3]:
        x = core[0]
        while x <= core[2]:
            if in_rows(macros, core, x, y):
                region = region_of(regions, x, y)
                points.append((x, y))
                limits.append(region[1] - REACH_MARGIN)
                link.append("clk_link" in region[2].split(","))
            x += SAMPLE_STEP
        y += 4 * ROW_HEIGHT
    points = numpy.array(points)
    limits = numpy.array(limits)
    link = numpy.array(link)

    # Free places on a coarse grid
    candidates = []
    y = core[1]
    while y + ISLAND_HEIGHT <= core[3]:
        x = core[0]
        while x + ISLAND_WIDTH <= core[2]:
            cx, cy = snap(core, x, y)
            if not blocked(macros, core, cx, cy):
                candidates.append((cx, cy))
            x += CANDIDATE_STEP
        y += CANDIDATE_STEP
    candidates = numpy.array(sorted(set(candidates)))
    centres = candidates + [ISLAND_WIDTH / 2, ISLAND_HEIGHT / 2]
    print(f"l4_sp_islands: {len(points)} row points, {len(candidates)} free places")

    def reach_of(centre):
        return numpy.abs(points - centre).sum(axis=1) <= limits

    def nearest_place(x, y):
        distance = numpy.abs(centres - [x, y]).sum(axis=1)
        best = int(numpy.argmin(distance))
        return best, distance[best]

    # Take the open point that fewest places reach, and of those places the one that reaches most open points,
    # so that edges and corners are served from as far inside as they allow
    reach_count = numpy.zeros(len(points), int)
    for start in range(0, len(points), 256):
        distance = numpy.abs(points[start:start + 256, None, :] - centres[None, :, :]).sum(axis=2)
        reach_count[start:start + 256] = (distance <= limits[start:start + 256, None]).sum(axis=1)
    islands = []
    for wanted in (numpy.ones(len(points), bool), link):
        open_points = wanted.copy()
        for island in islands:
            if island[3][1] == "clk_link" or wanted is not link:
                open_points &= ~reach_of(island[4])
        while open_points.any():
            indexes = numpy.nonzero(open_points)[0]
            hardest = indexes[numpy.argmin(reach_count[indexes])]
            options = numpy.nonzero(numpy.abs(centres - points[hardest]).sum(axis=1) <= limits[hardest])[0]
            if wanted is link:
                options = options[[clocks_at(regions, *(candidates[o] + [ISLAND_WIDTH / 2, 0]))[1][1] == "clk_link"
                                   for o in options]]
            if len(options) == 0:
                print(f"l4_sp_islands: no free place reaches {points[hardest][0]:.1f} {points[hardest][1]:.1f}")
                open_points[hardest] = False
                continue
            distance = numpy.abs(centres[options][:, None, :] - points[None, indexes, :]).sum(axis=2)
            reached = (distance <= limits[indexes][None, :]).sum(axis=1)
            best = int(options[numpy.argmax(reached)])
            x, y = candidates[best]
            region, clocks = clocks_at(regions, x + ISLAND_WIDTH / 2, y)
            islands.append([region, float(x), float(y), clocks, centres[best]])
            open_points &= ~reach_of(centres[best])

    # Merge pairs of nearby islands into one place that reaches all that the pair alone reached, while any pair merges
    link_place = numpy.array([clocks_at(regions, x + ISLAND_WIDTH / 2, y)[1][1] == "clk_link" for x, y in candidates])
    merged = True
    while merged:
        merged = False
        reach = numpy.array([reach_of(island[4]) for island in islands])
        has_link = numpy.array([island[3][1] == "clk_link" for island in islands])
        for first in range(len(islands)):
            for second in range(first + 1, len(islands)):
                if numpy.abs(islands[first][4] - islands[second][4]).sum() > 2 * max(limits):
                    continue
                rest = numpy.ones(len(islands), bool)
                rest[[first, second]] = False
                left = ~reach[rest].any(axis=0)
                left_link = link & ~reach[rest & has_link].any(axis=0)
                middle = (islands[first][4] + islands[second][4]) / 2
                options = numpy.nonzero(numpy.abs(centres - middle).sum(axis=1) <= max(limits))[0]
                if left_link.any():
                    options = options[link_place[options]]
                needed = left | left_link
                if len(options) == 0:
                    continue
                distance = numpy.abs(centres[options][:, None, :] - points[None, needed, :]).sum(axis=2)
                fits = (distance <= limits[needed][None, :]).all(axis=1)
                if not fits.any():
                    continue
                place = options[numpy.argmax(fits)]
                x, y = candidates[place]
                region, clocks = clocks_at(regions, x + ISLAND_WIDTH / 2, y)
                islands = [island for index, island in enumerate(islands) if rest[index]]
                islands.append([region, float(x), float(y), clocks, centres[place]])
                merged = True
                break
            if merged:
                break
    print(f"l4_sp_islands: {len(islands)} islands after merging pairs")

    # Then drop islands that others make redundant, the earliest chosen first
    for island in list(islands):
        others = [other for other in islands if other is not island]
        covered = numpy.zeros(len(points), bool)
        link_covered = ~link
        for other in others:
            near = numpy.abs(points - other[4]).sum(axis=1) <= limits
            covered |= near
            if other[3][1] == "clk_link":
                link_covered |= near
        if covered.all() and link_covered.all():
            islands.remove(island)
    print(f"l4_sp_islands: {len(islands)} islands after dropping redundant ones")

    islands.sort(key=lambda isl: (round(-isl[2], 2), isl[1]))
    with open(sys.argv[3], "w") as channel:
        channel.write("# Spare islands of the four-lane tile, generated by scripts/l4_sp_islands.py\n")
        channel.write("# island region x_um y_um clock_a clock_b (lower left corner, two rows high)\n")
        for index, (region, x, y, clocks, _) in enumerate(islands):
            channel.write(f"u_island_{index:02d} {region} {x:.3f} {y:.3f} {clocks[0]} {clocks[1]}\n")
    counts = {}
    for isl in islands:
        counts[isl[0]] = counts.get(isl[0], 0) + 1
    print(f"l4_sp_islands: {len(islands)} islands, " + ", ".join(f"{k} {v}" for k, v in counts.items()))


if __name__ == "__main__":
    main()
