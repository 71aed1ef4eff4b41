#!/usr/bin/env python3
# Power over the whole run and over whole time steps

import argparse
import json
import os
import re
import sys
import tomllib

MEMORY = re.compile(r"^fake(ram|regfile)_")
# The sign-off's own activity on the same inputs must give its figure to this.
SAME_MW = 0.01
# The project's own run of the workload must give the sign-off's figure to this share.
CLOSE_SHARE = 0.01


def fail(message):
    print(f"l4_lp_power_window: FAIL: {message}")
    sys.exit(1)


def read_window(path):
    values = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^(\w+) = (-?\d+)$", line.strip())
            if not match:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            values[match.group(1)] = int(match.group(2))
    for key in ("WINDOW_FROM_PS", "WINDOW_TO_PS", "WINDOW_CYCLES", "RUN_END_PS", "RUN_CYCLES"):
        if key not in values:
            fail(f"{path} has no {key}")
    return values


def sums(path, fixed):
    parts = [0.0] * 4
    memory = [0.0] * 4
    fixed_mw = 0.0
    count = 0
    with open(path, encoding="utf-8") as handle:
        if handle.readline().rstrip("\n").split("\t") != ["instance", "cell", "internal_w", "switching_w",
                                                          "leakage_w", "total_w"]:
            fail(f"{path} does not start with the instance power header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(value) * 1e3 for value in fields[2:6]]
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            if len(values) != 4:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            parts = [total + value for total, value in zip(parts, values)]
            if MEMORY.match(fields[1]):
                if fields[1] not in fixed:
                    fail(f"no fixed power for {fields[1]} in the limits")
                memory = [total + value for total, value in zip(memory, values)]
                fixed_mw += fixed[fields[1]]
            count += 1
    if count == 0:
        fail(f"{path} has no instances")
    return {"internal": parts[0], "switching": parts[1], "leakage": parts[2], "liberty": parts[3],
            "memories": memory[3], "fixed": fixed_mw, "total": parts[3] + fixed_mw}


def main():
    parser = argparse.ArgumentParser(description="Set the sign-off's power figure beside the project's own "
                                     "computation of it, on the sign-off's activity and on the project's run of "
                                     "the workload, over the whole run and over whole time steps.")
    parser.add_argument("signoff_dir")
    parser.add_argument("limits")
    parser.add_argument("window", help="the window of whole time steps (l4_lp_window.py)")
    parser.add_argument("same", help="instance power on the sign-off's own activity")
    parser.add_argument("run", help="instance power on the project's run, whole")
    parser.add_argument("steps", help="instance power on the project's run, whole time steps")
    parser.add_argument("out", help="output: the table, reStructuredText")
    parser.add_argument("--period-ns", type=float, required=True)
    args = parser.parse_args()

    report_path = os.path.join(args.signoff_dir, "report.json")
    for path in (report_path, args.limits, args.window, args.same, args.run, args.steps):
        if not os.path.exists(path):
            fail(f"no {path}")
    with open(report_path, encoding="utf-8") as handle:
        figures = json.load(handle).get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{report_path} has no number for {key}")
    with open(args.limits, "rb") as handle:
        fixed = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not isinstance(fixed, dict) or not fixed:
        fail(f"{args.limits} has no power.macro_mw")
    window = read_window(args.window)
    print(f"l4_lp_power_window: sign-off figure {figures['power_mw']:.3f} mW")

    columns = []
    signoff = {"internal": figures["internal_power_mw"], "switching": figures["switching_power_mw"],
               "leakage": figures["leakage_power_mw"], "total": figures["power_mw"]}
    signoff["liberty"] = signoff["internal"] + signoff["switching"] + signoff["leakage"]
    signoff["fixed"] = signoff["total"] - signoff["liberty"]
    signoff["memories"] = None
    columns.append(("sign-off report", signoff, figures["workload_ns"]))
    for label, path, span_ns in (("sign-off activity", args.same, figures["workload_ns"]),
                                 ("own run, whole", args.run, window["RUN_END_PS"] / 1000),
                                 ("own run, steps", args.steps, (window["WINDOW_TO_PS"] - window["WINDOW_FROM_PS"]) / 1000)):
        columns.append((label, sums(path, fixed), span_ns))
        print(f"l4_lp_power_window: {label}: {columns[-1][1]['total']:.3f} mW over {span_ns:.3f} ns")

    # Checks against the sign-off
    same = columns[1][1]["total"]
    if abs(same - figures["power_mw"]) > SAME_MW:
        fail(f"the sign-off's activity gives {same:.3f} mW here and {figures['power_mw']:.3f} mW in its report, "
             "so the inputs differ")
    whole = columns[2][1]["total"]
    if abs(whole - figures["power_mw"]) > CLOSE_SHARE * figures["power_mw"]:
        fail(f"the own run gives {whole:.3f} mW over the whole run, {100 * (whole / figures['power_mw'] - 1):+.2f}% "
             f"from the sign-off's {figures['power_mw']:.3f} mW")

    rows = [("internal (mW)", "internal"), ("switching (mW)", "switching"), ("leakage (mW)", "leakage"),
            ("Liberty power (mW)", "liberty"), ("memories' Liberty power (mW)", "memories"),
            ("memories' fixed power (mW)", "fixed"), ("total power (mW)", "total")]
    body = []
    for text, key in rows:
        body.append([text] + [f"{values[key]:.3f}" if values[key] is not None else "" for _, values, _ in columns])
    body.append(["energy (nJ)"] + [f"{values['total'] * span / 1000:.1f}" for _, values, span in columns])
    body.append(["span (ns)"] + [f"{span:.3f}" for _, _, span in columns])
    body.append(["span (clk_core cycles)"] + [f"{span / args.period_ns:.1f}" for _, _, span in columns])
    body.append(["against the report (%)"] + [f"{100 * (values['total'] / figures['power_mw'] - 1):+.2f}"
                                               for _, values, _ in columns])
    header = ["Figure"] + [label for label, _, _ in columns]
    widths = [max(len(cell) for cell in cells) for cells in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join([row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])])
              for row in body]
    lines.append(rule)
    lines.append("")
    lines.append(f"The steps window runs from {window['WINDOW_FROM_PS'] / 1000:.3f} ns to "
                 f"{window['WINDOW_TO_PS'] / 1000:.3f} ns, {window['WINDOW_CYCLES']} clk_core cycles of the run's "
                 f"{window['RUN_END_PS'] / 1000 / args.period_ns:.1f}.")
    text = "\n".join(lines)
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text + "\n")
    print(text)
    print(f"l4_lp_power_window: steps {columns[3][1]['total']:.3f} mW, whole run {whole:.3f} mW, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
