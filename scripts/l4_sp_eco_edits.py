#!/usr/bin/env python3
"""Edit table of a metal-only fix: its own rules, and its edits on a netlist"""

import argparse
import re
import sys

# Cells of one island and the tie net that holds their inputs, as the island's RTL instantiates them
SPARE_CELLS = {
    "u_tie_lo": ("TIELOx1_ASAP7_75t_R", None),
    "u_tie_hi": ("TIEHIx1_ASAP7_75t_R", None),
    "u_flop_a": ("SDFHx1_ASAP7_75t_R", "tie_lo"),
    "u_flop_b": ("SDFHx1_ASAP7_75t_R", "tie_lo"),
    "u_inv_a": ("INVx1_ASAP7_75t_R", "tie_lo"),
    "u_inv_b": ("INVx1_ASAP7_75t_R", "tie_lo"),
    "u_buf": ("BUFx2_ASAP7_75t_R", "tie_lo"),
    "u_nand_a": ("NAND2x1_ASAP7_75t_R", "tie_hi"),
    "u_nand_b": ("NAND2x1_ASAP7_75t_R", "tie_hi"),
    "u_nor_a": ("NOR2x1_ASAP7_75t_R", "tie_lo"),
    "u_nor_b": ("NOR2x1_ASAP7_75t_R", "tie_lo"),
    "u_aoi": ("AOI22x1_ASAP7_75t_R", "tie_hi"),
    "u_oai": ("OAI22x1_ASAP7_75t_R", "tie_lo"),
    "u_xor": ("XOR2x1_ASAP7_75t_R", "tie_hi"),
    "u_ao": ("AO21x1_ASAP7_75t_R", "tie_hi"),
}
INPUT_PINS = {
    "SDFHx1_ASAP7_75t_R": ["D"],
    "INVx1_ASAP7_75t_R": ["A"],
    "BUFx2_ASAP7_75t_R": ["A"],
    "NAND2x1_ASAP7_75t_R": ["A", "B"],
    "NOR2x1_ASAP7_75t_R": ["A", "B"],
    "AOI22x1_ASAP7_75t_R": ["A1", "A2", "B1", "B2"],
    "OAI22x1_ASAP7_75t_R": ["A1", "A2", "B1", "B2"],
    "XOR2x1_ASAP7_75t_R": ["A", "B"],
    "AO21x1_ASAP7_75t_R": ["A1", "A2", "B"],
}
SPARE_NAME = re.compile(r"^u_spares\.(u_island_\d\d)\.(\w+)$")


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 4:
                sys.exit(f"l4_sp_eco_edits: FAIL {path}:{number}: {len(fields)} fields, not instance pin leaves joins")
            rows.append((number, *fields))
    if not rows:
        sys.exit(f"l4_sp_eco_edits: FAIL {path} holds no edit")
    return rows


def read_islands(path):
    islands = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            islands.add(line.split()[0])
    return islands


def check_rules(rows, islands):
    """Rules that need no netlist: each failure is printed, and the count returned"""
    failures = 0
    seen = set()
    spares = set()

    def fail(number, text):
        nonlocal failures
        failures += 1
        print(f"l4_sp_eco_edits: FAIL line {number}: {text}")

    for number, instance, pin, leaves, joins in rows:
        if (instance, pin) in seen:
            fail(number, f"{instance} {pin} is edited twice")
        seen.add((instance, pin))
        if leaves == joins:
            fail(number, f"{instance} {pin} leaves and joins {joins}")
        match = SPARE_NAME.match(instance)
        if not match:
            continue
        island, cell = match.groups()
        if island not in islands:
            fail(number, f"{island} is not in the island table")
            continue
        if cell not in SPARE_CELLS or SPARE_CELLS[cell][1] is None:
            fail(number, f"{instance} is not a spare gate or flip-flop")
            continue
        master, tie = SPARE_CELLS[cell]
        if pin not in INPUT_PINS[master]:
            fail(number, f"{instance} {pin} is not an input that a fix may move (a flip-flop keeps CLK, SI and SE, "
                 "and an output keeps its net)")
            continue
        if leaves != f"u_spares.{island}.{tie}":
            fail(number, f"{instance} {pin} leaves {leaves}, but the island ties it to u_spares.{island}.{tie}")
        spares.add(instance)
    return failures, spares


def read_netlist(path):
    with open(path) as handle:
        return handle.read()


def instance_block(text, instance):
    """Span of one instance's connection list in a flat netlist"""
    escaped = "\\" + instance + " " if re.search(r"[.\[\]$]", instance) else instance
    pattern = re.compile(r"^\s*(\w+)\s+" + re.escape(escaped) + r"\s*\(", re.M)
    match = pattern.search(text)
    if not match:
        return None
    end = text.index(");", match.end())
    return match.group(1), match.end(), end


def net_token(net):
    return "\\" + net + " " if re.search(r"[.\[\]$]", net) else net


def apply_netlist(rows, text):
    failures = 0
    for number, instance, pin, leaves, joins in rows:
        block = instance_block(text, instance)
        if block is None:
            print(f"l4_sp_eco_edits: FAIL line {number}: no instance {instance} in the netlist")
            failures += 1
            continue
        master, start, end = block
        body = text[start:end]
        found = re.search(r"\.(" + pin + r")\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
        if not found:
            print(f"l4_sp_eco_edits: FAIL line {number}: {instance} has no pin {pin}")
            failures += 1
            continue
        current = found.group(2).strip().lstrip("\\")
        if current != leaves:
            print(f"l4_sp_eco_edits: FAIL line {number}: {instance} {pin} is on {current}, not on {leaves}")
            failures += 1
            continue
        if not re.search(r"[(\s]" + re.escape(net_token(joins).strip()) + r"[\s)]", text):
            print(f"l4_sp_eco_edits: FAIL line {number}: no net {joins} in the netlist")
            failures += 1
            continue
        replaced = body[:found.start(2)] + net_token(joins).rstrip() + (" " if net_token(joins).endswith(" ") else "") \
            + body[found.end(2):]
        text = text[:start] + replaced + text[end:]
        print(f"edit {number}: {instance} ({master}) {pin}: {leaves} -> {joins}")
    return text, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--islands", required=True, help="island table of the level")
    parser.add_argument("--netlist", help="routed netlist of the start database")
    parser.add_argument("--out", help="netlist with the edits applied")
    args = parser.parse_args()

    rows = read_table(args.table)
    failures, spares = check_rules(rows, read_islands(args.islands))
    print(f"l4_sp_eco_edits: {len(rows)} edits, {len(spares)} spare cells")
    if args.netlist:
        text, netlist_failures = apply_netlist(rows, read_netlist(args.netlist))
        failures += netlist_failures
        if args.out and not failures:
            with open(args.out, "w") as handle:
                handle.write(text)
            print(f"l4_sp_eco_edits: edited netlist in {args.out}")
    if failures:
        print(f"l4_sp_eco_edits: FAIL, {failures} faults in {args.table}")
        sys.exit(1)
    print(f"l4_sp_eco_edits: PASS {args.table}")


if __name__ == "__main__":
    main()
