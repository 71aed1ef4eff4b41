#!/usr/bin/env python3
# Power by memory and by unit

import argparse
import collections
import json
import os
import re
import sys
import tomllib

MEMORY = re.compile(r"^fake(ram|regfile)_")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PARTS = ("internal", "switching", "leakage")
# The sum of the instances plus the memories' fixed power must give the sign-off's figure this closely.
TOLERANCE_MW = 0.05


def fail(message):
    print(f"power_units: FAIL: {message}")
    sys.exit(1)


def read_instances(path):
    instances = {}
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} does not start with the instance power header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(value) * 1e3 for value in fields[2:6]]
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            instances[fields[0]] = (fields[1], values)
    if not instances:
        fail(f"{path} has no instances")
    return instances


def read_units(path):
    units = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            units[fields[0]] = fields[2]
    if not units:
        fail(f"{path} gives no cell a unit")
    return units


def read_fixed(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    fixed = limits.get("power", {}).get("macro_mw")
    if not isinstance(fixed, dict) or not fixed:
        fail(f"{path} has no power.macro_mw")
    return fixed


def reference_figure(instances_path):
    """The sign-off's power_mw, when the instance table is a sign-off's own."""
    report = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(instances_path))), "report.json")
    if os.path.basename(os.path.dirname(os.path.abspath(instances_path))) != "power" or not os.path.exists(report):
        return None
    with open(report, encoding="utf-8") as handle:
        value = json.load(handle).get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)):
        fail(f"{report} has no power_mw")
    return value


def column(label, instances_path, units_path, limits_path):
    instances = read_instances(instances_path)
    units = read_units(units_path)
    fixed = read_fixed(limits_path)
    print(f"power_units: {label}: {len(instances)} instances in {instances_path}, {len(units)} cells with a unit")

    memories = {}
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    fixed_mw = 0.0
    for name, (cell, values) in instances.items():
        if MEMORY.match(cell):
            if cell not in fixed:
                fail(f"{limits_path} gives no fixed power for {cell} ({name})")
            memories[name] = (cell, values)
            fixed_mw += fixed[cell]
            continue
        if PHYSICAL.match(cell):
            unit = "filler and taps"
        elif name in units:
            unit = units[name]
            if unit == "clock" and name.startswith("memory_clock_buffer"):
                unit = "clock, memory buffers"
        else:
            fail(f"{name} ({cell}) of {instances_path} has no unit in {units_path}")
        for index, value in enumerate(values):
            by_unit[unit][index] += value
    if not memories:
        fail(f"no memories in {instances_path}")
    liberty = sum(values[3] for _, values in instances.values())
    total = liberty + fixed_mw
    reference = reference_figure(instances_path)
    if reference is not None:
        if abs(total - reference) > TOLERANCE_MW:
            fail(f"{label}: {total:.3f} mW from the instances and fixed memory power, "
                 f"the sign-off's report gives {reference:.3f} mW")
        print(f"power_units: {label}: {total:.3f} mW, the sign-off's report gives {reference:.3f} mW")
    return {"label": label, "memories": memories, "units": dict(by_unit), "fixed": fixed_mw,
            "fixed_each": fixed, "liberty": liberty, "total": total}


def rst(header, body, left=1):
    widths = [max(len(cell) for cell in cells) for cells in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(cell.ljust(width) if index < left else cell.rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def unit_order(name):
    lane = re.match(r"^g_lane\[(\d+)\]$", name)
    if lane:
        return (1, int(lane.group(1)), name)
    last = {"clock": 3, "clock, memory buffers": 4, "scan": 5, "none": 6, "filler and taps": 7}
    return (last.get(name, 0) if name in last else 2, 0, name)


def main():
    parser = argparse.ArgumentParser(description="Tabulate the power of each memory and of each unit from instance "
                                     "power tables, one column set a release. The memories' fixed power "
                                     "(power.macro_mw of the limits) is shown apart from their Liberty power, and "
                                     "the units hold every other cell.")
    parser.add_argument("--column", nargs=4, action="append", required=True,
                        metavar=("LABEL", "INSTANCES_TSV", "CELL_UNITS", "LIMITS_TOML"))
    parser.add_argument("out", help="output: the tables, reStructuredText")
    args = parser.parse_args()
    if len(args.column) > 2:
        fail("give one column, or two to compare")
    for _, *paths in args.column:
        for path in paths:
            if not os.path.exists(path):
                fail(f"no {path}")
    columns = [column(*spec) for spec in args.column]

    # Memories
    names = sorted({name for col in columns for name in col["memories"]})
    header = ["Memory", "Macro"]
    for col in columns:
        prefix = f"{col['label']}, " if len(columns) > 1 else ""
        header += [f"{prefix}{part} (mW)" for part in PARTS] + [f"{prefix}Liberty (mW)"]
    body = []
    for name in names:
        cell = next(col["memories"][name][0] for col in columns if name in col["memories"])
        row = [name.replace(".u_macro", ""), cell]
        for col in columns:
            values = col["memories"].get(name, (None, None))[1]
            row += [f"{value:.3f}" for value in values] if values else ["", "", "", ""]
        body.append(row)
    row = ["all memories", f"{len(names)} macros"]
    for col in columns:
        row += [f"{sum(values[index] for _, values in col['memories'].values()):.3f}" for index in range(4)]
    body.append(row)
    row = ["fixed (power.macro_mw)", ""]
    for col in columns:
        each = sorted(set(col["fixed_each"].values()))
        row += ["", "", "", f"{col['fixed']:.3f}"]
        row[1] = f"{len(col['memories'])} x {'/'.join(f'{value:g}' for value in each)} mW"
    body.append(row)
    memory_table = rst(header, body, left=2)

    # Units
    units = sorted({unit for col in columns for unit in col["units"]}, key=unit_order)
    header = ["Unit"]
    for col in columns:
        prefix = f"{col['label']}, " if len(columns) > 1 else ""
        header += [f"{prefix}{part} (mW)" for part in PARTS] + [f"{prefix}total (mW)", f"{prefix}share (%)"]
    body = []
    for unit in units:
        row = [unit]
        for col in columns:
            values = col["units"].get(unit)
            row += ([f"{value:.3f}" for value in values] + [f"{100 * values[3] / col['total']:.1f}"]
                    if values else ["", "", "", "", ""])
        body.append(row)
    for label, key in (("memories, Liberty", "memories"), ("memories, fixed", "fixed")):
        row = [label]
        for col in columns:
            if key == "memories":
                values = [sum(values[index] for _, values in col["memories"].values()) for index in range(4)]
                row += [f"{value:.3f}" for value in values] + [f"{100 * values[3] / col['total']:.1f}"]
            else:
                row += ["", "", "", f"{col['fixed']:.3f}", f"{100 * col['fixed'] / col['total']:.1f}"]
        body.append(row)
    row = ["total"]
    for col in columns:
        row += ["", "", "", f"{col['total']:.3f}", "100.0"]
    body.append(row)
    unit_table = rst(header, body)

    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(memory_table + "\n\n" + unit_table + "\n")
    print(memory_table)
    print()
    print(unit_table)
    for col in columns:
        print(f"power_units: {col['label']}: {col['total']:.3f} mW, of which {col['fixed']:.1f} mW fixed memory power")
    print(f"power_units: tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
