#!/usr/bin/env python3
"""Mask list of a metal-only fix: the GDS layers whose merged shapes differ between two GDS files"""

import argparse
import filecmp
import re
import sys

import klayout.db as db


def layer_names(lyp):
    """Names of the kit's layers by layer and datatype, from its layer properties file"""
    names = {}
    with open(lyp) as handle:
        text = handle.read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>(\d+)/(\d+)@", block)
        name = re.search(r"<name>([^<]*)</name>", block)
        if source and name:
            words = name.group(1).split()
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(words[3:]) if len(words) > 3 else name.group(1)
    return names


def read(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"l4_sp_eco_masks: FAIL, can't read {path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"l4_sp_eco_masks: FAIL, {path} has no cell {top}")
    return layout, cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the released tile")
    parser.add_argument("--after", required=True, help="GDS of the fixed tile")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, for the layers' names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    names = layer_names(args.lyp)
    if filecmp.cmp(args.before, args.after, shallow=False):
        sys.exit(f"l4_sp_eco_masks: FAIL, no layer differs, so {args.after} is not a fix of {args.before}: "
                 "the files are equal byte for byte")
    before, before_top = read(args.before, args.top)
    after, after_top = read(args.after, args.top)
    print(f"l4_sp_eco_masks: {args.before} and {args.after} read, top cell {args.top}")

    # Merge each layer hierarchically in both files and take their difference
    keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for layer, datatype in keys:
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = (regions[0] ^ regions[1]).merged()
        changed = difference.count()
        if changed:
            area = difference.area() * before.dbu * before.dbu
            rows.append((layer, datatype, names.get((layer, datatype), "-"), changed, area))
        print(f"layer {layer}/{datatype} {names.get((layer, datatype), '-')}: {changed} changed shapes")

    with open(args.out, "w") as handle:
        handle.write(f"# Mask list of the fix, written by scripts/l4_sp_eco_masks.py\n")
        handle.write(f"# GDS layers whose merged shapes differ between {args.before} and {args.after}\n")
        handle.write("# layer datatype name changed_shapes changed_area_um2\n")
        for layer, datatype, name, changed, area in rows:
            handle.write(f"{layer} {datatype} {name.replace(' ', '_')} {changed} {area:.4f}\n")
    print(f"l4_sp_eco_masks: {len(rows)} of {len(keys)} layers differ: " +
          ", ".join(f"{name} {changed}" for _, _, name, changed, _ in rows))
    print(f"l4_sp_eco_masks: mask list in {args.out}")
    if not rows:
        sys.exit(f"l4_sp_eco_masks: FAIL, no layer differs, so {args.after} is not a fix of {args.before}")


if __name__ == "__main__":
    main()
