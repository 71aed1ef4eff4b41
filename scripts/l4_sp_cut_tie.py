#!/usr/bin/env python3
# Spare gate input cut off its tie

import argparse
import re
import sys

NAME = "l4_sp_cut_tie"


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one spare gate input taken off its tie net.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--instance", default="u_spares.u_island_00.u_nand_a")
    parser.add_argument("--pin", default="A")
    arguments = parser.parse_args()

    # Match the pin with or without escaped brackets
    name = re.escape(arguments.instance)
    name = name.replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
    connection = re.compile(r"\(\s*" + name + r"\s+" + re.escape(arguments.pin) + r"\s*\) ?")

    # Copy the DEF without the pin's connection
    net = None
    cut = 0
    in_nets = False
    with open(arguments.source, encoding="utf-8") as source, open(arguments.target, "w", encoding="utf-8") as target:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
            elif stripped == "END NETS":
                in_nets = False
            elif in_nets:
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                if connection.search(line):
                    line = connection.sub("", line, count=1)
                    cut += 1
                    print(f"{NAME}: {arguments.instance} {arguments.pin} taken off net {net}")
            target.write(line)

    # Fail unless exactly one connection was removed
    if cut != 1:
        print(f"{NAME}: FAIL {arguments.instance} {arguments.pin} is on {cut} nets of {arguments.source}, not one")
        sys.exit(1)
    print(f"{NAME}: wrote {arguments.target}")


if __name__ == "__main__":
    main()
