#!/usr/bin/env python3
"""Print the power of whole sign-off runs by component, as a reStructuredText table.

Usage: power_table.py LABEL=REPORT [LABEL=REPORT ...]

Each REPORT is a sign-off run's report.json. The table takes from its figures
power_mw, its internal, switching, leakage, clock, sequential, combinational,
macro and pad parts, workload_ns and workload_energy_nj, one column a run.
Two rows are derived from those figures: the sum of the internal, switching and
leakage parts (the power that Liberty gives to each instance), and the total
less that sum, which is the power added to the memories by the configuration's
power.macro_mw. Below the table each run's power check says its workload, mode
and corner, and its notes follow.
A missing report, a missing figure or a value that is not a number fails the
script with a line naming it; nothing is printed as zero in its place.
"""

import json
import sys

ROWS = [
    ("power_mw", "total power (mW)", "{:.1f}"),
    ("internal_power_mw", "internal (mW)", "{:.2f}"),
    ("switching_power_mw", "switching (mW)", "{:.2f}"),
    ("leakage_power_mw", "leakage (mW)", "{:.2f}"),
    ("clock_power_mw", "clock network (mW)", "{:.2f}"),
    ("sequential_power_mw", "sequential (mW)", "{:.2f}"),
    ("combinational_power_mw", "combinational (mW)", "{:.2f}"),
    ("macro_power_mw", "memories (mW)", "{:.2f}"),
    ("pad_power_mw", "pads (mW)", "{:.2f}"),
    ("workload_ns", "workload (ns)", "{:.0f}"),
    ("workload_energy_nj", "workload energy (nJ)", "{:.1f}"),
]

DERIVED = [
    "internal + switching + leakage (mW)",
    "total less that sum (mW)",
]


def figures_of(path):
    with open(path, encoding="utf-8") as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ValueError(f"{path} has no figures")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise ValueError(f"{path} has no power check")
    totals = [item.get("text") for item in power.get("items", []) if item.get("name") == "total"]
    if len(totals) != 1 or not totals[0]:
        raise ValueError(f"{path}: the power check has no total item")
    return report.get("verdict"), figures, totals[0], power.get("notes", [])


def main(argv):
    if len(argv) < 2 or any("=" not in arg for arg in argv[1:]):
        print(__doc__.strip().splitlines()[2])
        return 2
    columns = []
    below = []
    for arg in argv[1:]:
        label, path = arg.split("=", 1)
        try:
            verdict, figures, total, notes = figures_of(path)
        except (OSError, ValueError) as error:
            print(f"power_table: FAIL: {error}")
            return 1
        values = []
        numbers = {}
        for key, _, form in ROWS:
            value = figures.get(key)
            if not isinstance(value, (int, float)) or isinstance(value, bool):
                print(f"power_table: FAIL: {path} has no number for {key} ({value!r})")
                return 1
            numbers[key] = value
            values.append(form.format(value))
        liberty = numbers["internal_power_mw"] + numbers["switching_power_mw"] + numbers["leakage_power_mw"]
        values.append(f"{liberty:.2f}")
        values.append(f"{numbers['power_mw'] - liberty:.2f}")
        columns.append((f"{label} ({verdict})", values))
        below.append(f"{label}: {total}")
        below.extend(f"{label}, note: {note}" for note in notes)

    texts = [text for _, text, _ in ROWS] + DERIVED
    width0 = max(len(text) for text in texts + ["Figure"])
    widths = [max(len(head), *(len(v) for v in values)) for head, values in columns]
    rule = "  ".join(["=" * width0] + ["=" * w for w in widths])
    print(rule)
    print("  ".join(["Figure".ljust(width0)] + [head.ljust(w) for (head, _), w in zip(columns, widths)]).rstrip())
    print(rule)
    for index, text in enumerate(texts):
        cells = [values[index].rjust(w) for (_, values), w in zip(columns, widths)]
        print("  ".join([text.ljust(width0)] + cells).rstrip())
    print(rule)
    print()
    for line in below:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
