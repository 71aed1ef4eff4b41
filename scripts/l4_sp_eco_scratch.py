#!/usr/bin/env python3
"""Scratch DEF of the fix's routing: the changed nets to route, every other net held as special wiring"""

import argparse
import json
import sys

import l4_sp_eco_def as dd


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if text:
                rows.append(text.split())
    return rows


def point(tokens, index, last):
    """A DEF point at tokens[index] == '(', with * taken from the last point; returns the point, its
    extension or None, and the index after it"""
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) > 2 else None
    return (x, y), extension, end + 1


def special_wiring(net, widths, ndr_widths):
    """The net's wiring as special wiring statements, with the same shapes"""
    ndr = net.ndr()
    statements = []
    for tokens in net.route_statements():
        layer = tokens[0]
        index = 1
        taper = False
        while index < len(tokens) and tokens[index] != "(":
            if tokens[index] == "TAPER":
                taper = True
                index += 1
            elif tokens[index] in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            else:
                raise ValueError(f"{net.name}: unexpected {tokens[index]} in {' '.join(tokens)}")
        width = int(round(1000 * widths[layer]))
        if ndr and not taper and layer in ndr_widths.get(ndr, {}):
            width = ndr_widths[ndr][layer]
        points = []
        last = (0, 0)
        while index < len(tokens):
            word = tokens[index]
            if word == "(":
                spot, extension, index = point(tokens, index, last)
                points.append((spot, extension))
                last = spot
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                x, y = last
                statements.append(f"RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
                index += 7
            elif word == "VIRTUAL":
                raise ValueError(f"{net.name}: VIRTUAL wiring is not handled")
            else:
                if index + 1 < len(tokens):
                    raise ValueError(f"{net.name}: wiring goes on after via {word}: {' '.join(tokens)}")
                x, y = last
                statements.append(f"ROUTED {layer} 0 ( {x} {y} ) {word}")
                index += 1
        for (start, start_extension), (end, end_extension) in zip(points, points[1:]):
            half = width // 2
            first = half if start_extension is None else start_extension
            second = half if end_extension is None else end_extension
            (x0, y0), (x1, y1) = start, end
            if y0 == y1:
                if x1 < x0:
                    (x0, first), (x1, second) = (x1, second), (x0, first)
                statements.append(f"ROUTED {layer} {width} ( {x0 - first} {y0} ) ( {x1 + second} {y1} )")
            elif x0 == x1:
                if y1 < y0:
                    (y0, first), (y1, second) = (y1, second), (y0, first)
                statements.append(f"ROUTED {layer} {width} ( {x0} {y0 - first} ) ( {x1} {y1 + second} )")
            else:
                raise ValueError(f"{net.name}: diagonal wire {start} {end}")
    return statements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the edits applied")
    parser.add_argument("--table", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--margin", type=float, default=10.0, help="held wiring kept around the changed pins, um")
    parser.add_argument("--out", required=True, help="scratch DEF")
    parser.add_argument("--plan", required=True, help="JSON of the nets routed whole and the tapped nets")
    args = parser.parse_args()

    widths = dd.read_layer_widths(args.tech_lef)
    head, special, between, nets, tail = dd.split_def(args.def_file)
    places = dd.components(head)
    ndr_widths = dd.read_ndr_widths(head)
    by_name = {}
    for text in nets:
        net = dd.Net(text)
        by_name[net.name] = net

    # Nets of the table: a net that loses a pin, or has no wiring yet, is routed whole; any other gains
    # pins only, keeps its wiring, and is routed on from it
    rows = read_table(args.table)
    losing = {leaves for _, _, leaves, _ in rows}
    joined = {}
    for inst, pin, _, joins in rows:
        joined.setdefault(joins, []).append((inst, pin))
    changed = losing | set(joined)
    for name in changed:
        if name not in by_name:
            sys.exit(f"l4_sp_eco_scratch: FAIL no net {name} in {args.def_file}")
    whole = sorted(name for name in changed if name in losing or not by_name[name].routing)
    tapped = sorted(changed - set(whole))

    def place(inst):
        if inst == "PIN":
            return None
        return places[inst][1:]

    plan = {"whole": whole, "tapped": {}}
    routed_nets = []
    for name in whole:
        routed_nets.append(by_name[name].write(routing=[]))
    for name in tapped:
        plan["tapped"][name] = {"new": [list(pin) for pin in joined[name]]}
        routed_nets.append(by_name[name].text)

    # Window of held wiring: every pin of the changed nets, and a margin
    spots = []
    for name in changed:
        spots += [place(inst) for inst, _ in by_name[name].connections if place(inst)]
    margin = int(args.margin * 1000)
    x0 = min(x for x, _ in spots) - margin
    y0 = min(y for _, y in spots) - margin
    x1 = max(x for x, _ in spots) + margin
    y1 = max(y for _, y in spots) + margin
    plan["window"] = [x0, y0, x1, y1]

    # Hold every other net as a special net, its wiring inside the window as special wiring
    held = []
    converted = 0
    for text in nets:
        net = dd.Net(text)
        if net.name in changed:
            continue
        connections = net.connections
        wiring = []
        inside = False
        for tokens in net.route_statements():
            for index, word in enumerate(tokens):
                if word == "(" and tokens[index + 1] != "*" and tokens[index + 2] != "*":
                    x, y = int(tokens[index + 1]), int(tokens[index + 2])
                    if x0 <= x <= x1 and y0 <= y <= y1:
                        inside = True
                        break
            if inside:
                break
        if inside:
            wiring = special_wiring(net, widths, ndr_widths)
            converted += 1
        use = [item for item in net.other if item.startswith("USE")]
        lines = [f"    - {net.name}" + "".join(f" ( {i} {p} )" for i, p in connections)]
        lines += [f"      + {item}" for item in use]
        lines += [f"      + {item}" for item in wiring]
        held.append("\n".join(lines) + " ;\n")

    dd.write_def(args.out, head, special + held, between, routed_nets, tail)
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=2)
        handle.write("\n")
    print(f"l4_sp_eco_scratch: {len(whole)} nets routed whole, {len(tapped)} tapped nets that keep their wiring,"
          f" {len(held)} nets held, {converted} of them with wiring in the window"
          f" ({x0 / 1000:.1f} {y0 / 1000:.1f} {x1 / 1000:.1f} {y1 / 1000:.1f} um)")


if __name__ == "__main__":
    main()
