#!/usr/bin/env python3
"""Spare list of the hand-off.

Usage: l4_sp_spare_list.py DEF ISLANDS LIST [EDITS]

Writes one line for each spare cell of DEF: instance, master, lower left
corner, orientation, island, region and the tie nets on its pins, and with the
edit table of a fix also whether the fix uses it. Fails when the DEF holds no
spare, an island of the table has none, or the edit table names a spare that
the DEF lacks.
"""

import re
import sys

SPARE = re.compile(r"^u_spares\.(u_island_\d+)\.(\w+)$")


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    def_path, islands_path, list_path = sys.argv[1:4]
    edits_path = sys.argv[4] if len(sys.argv) == 5 else None

    regions = {}
    with open(islands_path) as channel:
        for line in channel:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            regions[fields[0]] = fields[1]

    # Components and nets of the spares
    units = None
    cells = {}
    tie_nets = {}
    section = None
    net_text = ""
    with open(def_path) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END"):
                section = None
            elif section == "components" and line.lstrip().startswith("- u_spares."):
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    sys.exit(f"spare_list: can't read the component line {line.strip()}")
                name, master, x, y, orient = match.groups()
                cells[name] = [master, int(x), int(y), orient, set()]
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    net_text = line
                elif net_text:
                    net_text += line
                if net_text and (";" in line or "+ ROUTED" in line or "+ USE" in line):
                    pins = re.findall(r"\( (\S+) (\S+) \)", net_text.split("+")[0])
                    name = net_text.split()[1]
                    drivers = [inst for inst, pin in pins if SPARE.match(inst)
                               and inst.rsplit(".", 1)[1] in ("u_tie_lo", "u_tie_hi")]
                    if drivers:
                        for inst, _ in pins:
                            tie_nets.setdefault(inst, set()).add(name)
                    net_text = ""
    if units is None:
        sys.exit(f"spare_list: no UNITS line in {def_path}")
    if not cells:
        sys.exit(f"spare_list: FAIL, no spare cell in {def_path}")

    found = {SPARE.match(name).group(1) for name in cells if SPARE.match(name)}
    missing = sorted(set(regions) - found)
    if missing:
        sys.exit(f"spare_list: FAIL, islands without cells in {def_path}: {' '.join(missing)}")

    # Spares that the fix's edit table uses
    used = set()
    if edits_path:
        with open(edits_path) as channel:
            for line in channel:
                fields = line.split("#", 1)[0].split()
                if fields and SPARE.match(fields[0]):
                    used.add(fields[0])
        unknown = sorted(used - set(cells))
        if unknown:
            sys.exit(f"spare_list: FAIL, the edit table names spares that {def_path} lacks: {' '.join(unknown)}")

    with open(list_path, "w") as channel:
        channel.write(f"# Spare cells of xfmr_engine, written by scripts/l4_sp_spare_list.py from {def_path}\n")
        channel.write("# instance master x_um y_um orientation island region tie_nets" + (" use\n" if edits_path else "\n"))
        for name in sorted(cells):
            master, x, y, orient, _ = cells[name]
            island = SPARE.match(name).group(1)
            nets = ",".join(sorted(tie_nets.get(name, ()))) or "-"
            use = (" used" if name in used else " free") if edits_path else ""
            channel.write(f"{name} {master} {x / units:.3f} {y / units:.3f} {orient} {island} "
                          f"{regions.get(island, '-')} {nets}{use}\n")
    marked = f", {len(used)} of them used by {edits_path}" if edits_path else ""
    print(f"spare_list: {len(cells)} spare cells in {len(found)} islands written to {list_path}{marked}")


if __name__ == "__main__":
    main()
