#!/usr/bin/env python3
# Duty of the memory ports on the workload

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import l4_lp_probe_counts as probe  # noqa: E402

CLOCK_PIN = {"ce_in": "clk", "ren_in": "rclk", "wen_in": "wclk"}


def fail(message):
    print(f"l4_lp_ports: FAIL: {message}")
    sys.exit(1)


def read_clock_pins(path):
    power = {}
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "pin", "cell", "density", "clock_pin_w"]:
            fail(f"{path} does not start with the clock pin header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[(fields[0], fields[1])] = float(fields[4])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    return power


def table(header, body):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(cell.ljust(width) if index < 2 else cell.rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Tabulate the share of clk_core cycles in which each memory port "
                                     "is enabled, and in which its clock pin pulses, over the whole workload run "
                                     "and over its whole time steps, with each clock pin's power.")
    parser.add_argument("rows", help="the probe's row table")
    parser.add_argument("log", help="log of the probed run")
    parser.add_argument("out", help="output: the table, reStructuredText")
    parser.add_argument("--clock-pins", help="clock pin power of the whole run (l4_lp_power.tcl), for the power columns")
    args = parser.parse_args()

    try:
        rows = probe.read_rows(args.rows)
        cycles, counts = probe.read_counts(args.log, rows)
    except (OSError, probe.ProbeError) as error:
        fail(error)
    power = None
    if args.clock_pins:
        try:
            power = read_clock_pins(args.clock_pins)
        except OSError as error:
            fail(error)
    whole_cycles, window_cycles = cycles["clk_core"]
    print(f"l4_lp_ports: {whole_cycles} clk_core cycles in the run, {window_cycles} in the window")

    body = []
    total_power = total_saving = 0.0
    pulses = enabled = 0
    for row in rows:
        if row["kind"] != "port":
            continue
        count = counts[int(row["row"])]
        pulses += count["pulses"][0]
        enabled += count["whole"]
        cells = [row["name"].replace(".u_macro", ""), row["detail"],
                 f"{count['whole']}", f"{100 * count['whole'] / whole_cycles:.1f}",
                 f"{count['window']}", f"{100 * count['window'] / window_cycles:.1f}",
                 f"{100 * count['pulses'][0] / whole_cycles:.1f}", f"{100 * count['pulses'][1] / window_cycles:.1f}"]
        if power is not None:
            key = (row["name"], CLOCK_PIN[row["detail"]])
            if key not in power:
                fail(f"no clock pin power for {key[0]} {key[1]} in {args.clock_pins}")
            pin_mw = power[key] * 1e3
            # Pulses in cycles without the enable are what a gate on the enable takes away.
            saving = pin_mw * (1 - count["whole"] / count["pulses"][0]) if count["pulses"][0] else 0.0
            total_power += pin_mw
            total_saving += saving
            cells += [f"{pin_mw:.3f}", f"{saving:.3f}"]
        body.append(cells)
    if not body:
        fail(f"no memory ports in {args.rows}")
    header = ["Memory", "Enable", "Run (cycles)", "Run (%)", "Steps (cycles)", "Steps (%)",
              "Clock, run (%)", "Clock, steps (%)"]
    if power is not None:
        body.append(["all ports", "", "", "", "", "", "", "", f"{total_power:.3f}", f"{total_saving:.3f}"])
        header += ["Clock pin (mW)", "Idle pulses (mW)"]
    text = table(header, body)
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text + "\n")
    print(text)
    ports = sum(1 for row in rows if row["kind"] == "port")
    print(f"l4_lp_ports: {ports} ports, {pulses} clock pulses over the run for {enabled} enabled cycles")
    if power is not None:
        print(f"l4_lp_ports: {total_power:.2f} mW of clock pins, {total_saving:.2f} mW of it in cycles without the enable")
    print(f"l4_lp_ports: table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
