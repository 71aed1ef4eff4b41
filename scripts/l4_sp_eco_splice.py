#!/usr/bin/env python3
"""Fixed DEF: the edited DEF with the wiring of the fix's nets from the scratch route"""

import argparse
import json
import re
import sys

import l4_sp_eco_def as dd

FIX_METALS = {"M1", "M2", "M3", "M4"}
FIX_VIAS = {"VIA12", "VIA23", "VIA34"}


def layers_of(statements):
    """Metal layers and via names that a list of wiring statements uses"""
    used = set()
    for tokens in statements:
        used.add(tokens[0])
        for word in tokens[1:]:
            if re.match(r"^VIA\d\d", word) or re.match(r"^via\d_\d", word):
                used.add(word)
    return used


def length_by_layer(statements):
    """Wire length and via count by layer, in microns and cuts"""
    totals = {}
    for tokens in statements:
        points = []
        last = (0, 0)
        index = 1
        while index < len(tokens):
            if tokens[index] == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                spot = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
                points.append(spot)
                last = spot
                index = end + 1
            elif tokens[index] == "RECT":
                index += 7
            elif tokens[index] in ("TAPER", "MASK", "STYLE", "TAPERRULE"):
                index += 1 if tokens[index] == "TAPER" else 2
            else:
                totals[tokens[index]] = totals.get(tokens[index], 0) + 1
                index += 1
        for start, end in zip(points, points[1:]):
            totals[tokens[0]] = totals.get(tokens[0], 0) + (abs(end[0] - start[0]) + abs(end[1] - start[1])) / 1000
    return totals


def write_net(net, statements):
    lines = [f"    - {net.name}" + "".join(f" ( {inst} {pin} )" for inst, pin in net.connections)]
    for item in net.other:
        lines.append(f"      + {item}")
    if statements:
        lines.append("      + ROUTED " + "\n      NEW ".join(" ".join(tokens) for tokens in statements))
    return "\n".join(lines) + " ;\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF with the edits applied, release 2.3's wiring")
    parser.add_argument("--routed", required=True, help="scratch DEF after routing")
    parser.add_argument("--plan", required=True, help="nets routed whole and tapped nets, from the scratch stage")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    widths = dd.read_layer_widths(args.tech_lef)

    with open(args.plan) as handle:
        plan = json.load(handle)
    head, special, between, nets, tail = dd.split_def(args.edited)
    ndr_widths = dd.read_ndr_widths(head)
    routed = {}
    for text in dd.split_def(args.routed)[3]:
        net = dd.Net(text)
        routed[net.name] = net

    failures = 0
    total_added = {}
    changed = set(plan["whole"]) | set(plan["tapped"])
    out_nets = []
    print(f"{'net':32s} {'kind':6s} {'old':>5s} {'kept':>5s} {'removed':>7s} {'added':>5s}  added on")
    for text in nets:
        net = dd.Net(text)
        if net.name not in changed:
            out_nets.append(text)
            continue
        if net.name not in routed:
            print(f"l4_sp_eco_splice: FAIL {net.name} is not in {args.routed}")
            failures += 1
            continue
        if sorted(routed[net.name].connections) != sorted(net.connections):
            print(f"l4_sp_eco_splice: FAIL {net.name} has other pins in the scratch route")
            failures += 1
        old = net.route_statements()
        new = routed[net.name].route_statements()
        old_keys = {" ".join(tokens) for tokens in old}
        new_keys = {" ".join(tokens) for tokens in new}
        added = [tokens for tokens in new if " ".join(tokens) not in old_keys]
        if net.name in plan["whole"]:
            kind = "whole"
            removed = [tokens for tokens in old if " ".join(tokens) not in new_keys]
            statements = new
            held = layers_of(removed) - FIX_METALS - FIX_VIAS
            if held:
                print(f"l4_sp_eco_splice: FAIL {net.name} loses wiring on {' '.join(sorted(held))}")
                failures += 1
        else:
            # A tapped net keeps every old statement, and only the route's new shapes are added to it:
            # a statement that the route wrote again over old wiring is dropped
            kind = "tapped"
            removed = []
            ndr = ndr_widths.get(net.ndr(), {}) if net.ndr() else None
            old_vias = set()
            old_boxes = {}
            for tokens in old:
                for shape in dd.statement_shapes(tokens, widths, ndr):
                    if shape[0] == "via":
                        old_vias.add(shape[1:])
                    else:
                        old_boxes.setdefault(shape[1], []).append(shape[2:])

            def new_shape(tokens):
                for shape in dd.statement_shapes(tokens, widths, ndr):
                    if shape[0] == "via" and shape[1:] not in old_vias:
                        return True
                    if shape[0] == "wire" and not dd.covered(shape[2:], old_boxes.get(shape[1], [])):
                        return True
                return False

            added = [tokens for tokens in added if new_shape(tokens)]
            statements = old + added
        outside = layers_of(added) - FIX_METALS - FIX_VIAS
        if outside:
            print(f"l4_sp_eco_splice: FAIL {net.name} gets wiring on {' '.join(sorted(outside))}")
            failures += 1
        for layer, amount in length_by_layer(added).items():
            total_added[layer] = total_added.get(layer, 0) + amount
        kept = len(old) - len(removed)
        print(f"{net.name:32s} {kind:6s} {len(old):5d} {kept:5d} {len(removed):7d} {len(added):5d}  "
              f"{' '.join(sorted(layers_of(added)))}")
        out_nets.append(write_net(net, statements))

    print("added wiring: " + ", ".join(f"{layer} {amount:.1f} um" if layer.startswith("M") else f"{layer} {amount:.0f}"
                                       for layer, amount in sorted(total_added.items())))
    if failures:
        print(f"l4_sp_eco_splice: FAIL, {failures} faults")
        sys.exit(1)
    dd.write_def(args.out, head, special, between, out_nets, tail)
    print(f"l4_sp_eco_splice: {len(changed)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
