#!/usr/bin/env python3
"""Database script that writes the fixed DEF's wiring of the fix's nets into the edited database"""

import argparse
import json

import l4_sp_eco_def as dd


def tcl_name(name):
    """A DEF name as the database holds it, quoted for Tcl"""
    return "{" + name.replace("\\", "") + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="fixed DEF")
    parser.add_argument("--plan", required=True, help="nets routed whole and tapped nets, from the scratch stage")
    parser.add_argument("--out", required=True, help="Tcl script for the database")
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    changed = set(plan["whole"]) | set(plan["tapped"])
    lines = ["# Wiring of the fix's nets, written by scripts/l4_sp_eco_wires.py from " + args.def_file,
             "set block [ord::get_db_block]",
             "set tech [[ord::get_db] getTech]",
             "set encoder [odb::dbWireEncoder]"]
    found = 0
    for text in dd.split_def(args.def_file)[3]:
        net = dd.Net(text)
        if net.name not in changed:
            continue
        found += 1
        lines.append(f"set net [$block findNet {tcl_name(net.name)}]")
        lines.append("if {$net eq \"NULL\"} { error \"wires: no net " + net.name + "\" }")
        lines.append("if {[$net getWire] ne \"NULL\"} { odb::dbWire_destroy [$net getWire] }")
        statements = net.route_statements()
        if not statements:
            continue
        lines.append("$encoder begin [odb::dbWire_create $net]")
        for tokens in statements:
            lines.append(f"$encoder newPath [$tech findLayer {tokens[0]}] ROUTED")
            last = (0, 0)
            index = 1
            while index < len(tokens):
                word = tokens[index]
                if word == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    extension = f" {values[2]}" if len(values) > 2 else ""
                    lines.append(f"$encoder addPoint {x} {y}{extension}")
                    last = (x, y)
                    index = end + 1
                elif word == "RECT":
                    dx1, dy1, dx2, dy2 = tokens[index + 2:index + 6]
                    lines.append(f"$encoder addRect {dx1} {dy1} {dx2} {dy2}")
                    index += 7
                else:
                    lines.append(f"$encoder addTechVia [$tech findVia {word}]")
                    index += 1
        lines.append("$encoder end")
    if found != len(changed):
        raise SystemExit(f"l4_sp_eco_wires: FAIL, {len(changed) - found} nets of the plan are not in {args.def_file}")
    lines.append(f"puts \"wires: {found} nets written from {args.def_file}\"")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"l4_sp_eco_wires: {found} nets in {args.out}")


if __name__ == "__main__":
    main()
