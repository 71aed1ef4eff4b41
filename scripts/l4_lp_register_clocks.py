#!/usr/bin/env python3
# Flip-flops behind clock gates and on the free clock

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import l4_lp_netlist as netlist_reader  # noqa: E402
import l4_lp_probe_counts as probe  # noqa: E402

PERIODS = ("run", "steps")
TOP_REGISTERS = 25


def fail(message):
    print(f"l4_lp_register_clocks: FAIL: {message}")
    sys.exit(1)


def read_nets(path):
    toggles = {}
    with open(path, encoding="utf-8") as handle:
        first = handle.readline()
        if not first.startswith("# duration_s "):
            fail(f"{path} does not start with the activity header")
        if handle.readline().rstrip("\n").split("\t") != ["net", "density", "duty", "toggles", "high", "x"]:
            fail(f"{path} has no column header")
        for number, line in enumerate(handle, 3):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[3].isdigit():
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            toggles[fields[0]] = int(fields[3])
    if not toggles:
        fail(f"{path} has no nets")
    return toggles


def read_table(path, header, key_columns, value_column):
    values = {}
    with open(path, encoding="utf-8") as handle:
        if handle.readline().rstrip("\n").split("\t") != header:
            fail(f"{path} does not start with {' '.join(header)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values[tuple(fields[index] for index in key_columns)] = float(fields[value_column]) * 1e3
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    if not values:
        fail(f"{path} is empty")
    return values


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


def rst(header, body, left=1):
    widths = [max(len(cell) for cell in cells) for cells in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(cell.ljust(width) if index < left else cell.rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def unit_order(name):
    lane = re.match(r"^g_lane\[(\d+)\]$", name)
    return (1, int(lane.group(1)), name) if lane else (0 if name != "all" else 2, 0, name)


def main():
    parser = argparse.ArgumentParser(description="Count the flip-flops behind each clock gate and on the free clocks "
                                     "by unit, with each gate's enabled share of the workload's cycles, the share "
                                     "of cycles in which the flip-flops hold (D equals Q, so Q does not toggle), "
                                     "and the power that a gate on each free register would save.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", nargs=2, required=True, metavar=("RUN_TSV", "STEPS_TSV"),
                        help="net activity of the whole run and of the whole time steps (l4_lp_activity.py)")
    parser.add_argument("--probe", nargs=2, required=True, metavar=("ROWS", "LOG"),
                        help="the probe's rows and the log of the probed run")
    parser.add_argument("--power", nargs=2, required=True, metavar=("INSTANCES_TSV", "CLOCK_PINS_TSV"),
                        help="instance and clock pin power of the whole run (l4_lp_power.tcl)")
    parser.add_argument("--units", required=True, help="cell units (scripts/cell_units.py)")
    parser.add_argument("out", help="output: the tables, reStructuredText")
    args = parser.parse_args()

    for path in [args.netlist, args.units, *args.lef, *args.nets, *args.probe, *args.power]:
        if not os.path.exists(path):
            fail(f"no {path}")
    try:
        design = netlist_reader.Netlist(args.netlist, args.lef)
        rows = probe.read_rows(args.probe[0])
        _, counts = probe.read_counts(args.probe[1], rows)
    except (OSError, netlist_reader.NetlistError, probe.ProbeError) as error:
        fail(error)
    print(f"l4_lp_register_clocks: {len(design.cells)} cells in {args.netlist}")
    toggles = dict(zip(PERIODS, (read_nets(path) for path in args.nets)))
    instance_mw = read_table(args.power[0], ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
                             [0], 5)
    pin_mw = read_table(args.power[1], ["instance", "pin", "cell", "density", "clock_pin_w"], [0, 1], 4)
    units = read_units(args.units)

    # Cycles of each clock
    cycles = {}
    for period in PERIODS:
        for port in netlist_reader.CLOCK_PORTS:
            if port not in toggles[period]:
                fail(f"no activity of {port} in {args.nets[PERIODS.index(period)]}")
            cycles[(period, port)] = toggles[period][port] // 2
    print("l4_lp_register_clocks: cycles " + ", ".join(f"{port} {period} {value}" for (period, port), value in cycles.items()))

    def net_toggles(period, net):
        if net not in toggles[period]:
            fail(f"no activity of net {net} in the {period} table")
        return toggles[period][net]

    # Trace every flip-flop's clock
    flops = design.of_kind(netlist_reader.FLOP_MASTER)
    gates = design.of_kind(netlist_reader.GATE_MASTER)
    if not flops:
        fail(f"no flip-flops in {args.netlist}")
    behind = collections.defaultdict(list)
    free = collections.defaultdict(list)
    for flop in flops:
        kind, source, _ = design.clock_source(design.net(flop, "CLK"))
        if kind == "gate":
            behind[source].append(flop)
        elif kind == "port":
            free[source].append(flop)
        else:
            fail(f"the clock of {flop} comes from {source}, neither a gate nor a clock port")
    memory_pins = collections.Counter()
    for memory in design.of_kind(netlist_reader.MACRO_MASTER):
        for pin in ("clk", "rclk", "wclk"):
            if pin in design.cells[memory][1]:
                kind, source, _ = design.clock_source(design.net(memory, pin))
                if kind == "gate":
                    memory_pins[source] += 1
    print(f"l4_lp_register_clocks: {len(flops)} flip-flops, {sum(len(group) for group in behind.values())} behind "
          f"{len(gates)} gates, " + ", ".join(f"{len(group)} free on {port}" for port, group in free.items()))

    def unit(name):
        if name not in units:
            fail(f"{name} has no unit in {args.units}")
        return units[name]

    def hold(period, flop, root):
        return 1 - net_toggles(period, design.net(flop, "QN")) / cycles[(period, root)]

    # Gates, grouped by their name with the indices taken out
    gate_root = {gate: design.gate_root(gate) for gate in gates}
    families = collections.OrderedDict()
    for gate in gates:
        if gate_root[gate] is None:
            fail(f"the clock of gate {gate} comes from no clock port")
        family = re.sub(r"\[\d+\]", "[N]", gate).replace(".u_icg", "")
        families.setdefault(family, []).append(gate)
    gate_body = []
    for family, members in families.items():
        member_units = sorted({unit(gate) for gate in members})
        family_unit = member_units[0] if len(member_units) == 1 else re.sub(r"\[\d+\]", "[N]", member_units[0])
        row = [family, family_unit, str(len(members)), str(sum(len(behind[gate]) for gate in members)),
               str(sum(memory_pins[gate] for gate in members))]
        for period in PERIODS:
            pulses = sum(net_toggles(period, design.net(gate, "GCLK")) // 2 for gate in members)
            row.append(percent(pulses, sum(cycles[(period, gate_root[gate])] for gate in members)))
        for period in PERIODS:
            held = [hold(period, flop, gate_root[gate]) for gate in members for flop in behind[gate]]
            row.append(f"{100 * sum(held) / len(held):.1f}" if held else "-")
        gate_body.append(row)
    gate_table = rst(["Gates", "Unit", "Gates", "Flip-flops", "Memory pins", "Enabled, run (%)",
                      "Enabled, steps (%)", "Flops hold, run (%)", "Flops hold, steps (%)"], gate_body, left=2)

    # Cost of one more gate: the clock pin of a gate, taken as the mean of the existing ones
    gate_pins = [pin_mw[(gate, "CLK")] for gate in gates if (gate, "CLK") in pin_mw]
    gate_cost = sum(gate_pins) / len(gate_pins) if gate_pins else 0.0

    # Each free flip-flop's clock: its own pin and its share of the leaf buffer that drives it
    leaf_share = {}
    for port, group in free.items():
        for flop in group:
            net = design.net(flop, "CLK")
            driver = design.drivers.get(net, (None, None))[0]
            sinks = len(design.loads.get(net, []))
            leaf_share[flop] = instance_mw.get((driver,), 0.0) / sinks if driver and sinks else 0.0
            if (flop, "CLK") not in pin_mw:
                fail(f"no clock pin power of {flop}")

    # Registers on the free clocks, with the probe's count of cycles in which every bit holds
    free_registers = collections.defaultdict(list)
    for port, group in free.items():
        for flop in group:
            free_registers[(port, netlist_reader.register_of(flop))].append(flop)
    registers = []
    for row in rows:
        if row["kind"] != "register":
            continue
        count = counts[int(row["row"])]
        register_flops = free_registers.get((row["clock"], row["name"]), [])
        if len(register_flops) != int(row["detail"]):
            fail(f"register {row['name']} has {len(register_flops)} free flip-flops in {args.netlist}, "
                 f"the probe counted {row['detail']}")
        clock_mw = sum(pin_mw[(flop, "CLK")] + leaf_share[flop] for flop in register_flops)
        shares = [count["whole"] / cycles[("run", row["clock"])], count["window"] / cycles[("steps", row["clock"])]]
        registers.append({"name": row["name"], "unit": unit(register_flops[0]), "clock": row["clock"],
                          "bits": len(register_flops), "shares": shares, "clock_mw": clock_mw,
                          "saving": shares[0] * clock_mw - gate_cost})
    if not registers:
        fail(f"no free registers in {args.probe[0]}")

    # Units
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for gate, group in behind.items():
        for flop in group:
            entry = by_unit[unit(flop)]
            entry["behind"] += 1
            for period in PERIODS:
                root = gate_root[gate]
                entry[f"enabled {period}"] += (net_toggles(period, design.net(gate, "GCLK")) // 2) / cycles[(period, root)]
    for gate in gates:
        by_unit[unit(gate)]["gates"] += 1
    for port, group in free.items():
        for flop in group:
            entry = by_unit[unit(flop)]
            entry[f"free {port}"] += 1
            entry["clock mw"] += pin_mw[(flop, "CLK")] + leaf_share[flop]
            for period in PERIODS:
                entry[f"hold {period}"] += hold(period, flop, port)
    for register in registers:
        entry = by_unit[register["unit"]]
        for index, period in enumerate(PERIODS):
            entry[f"joint {period}"] += register["shares"][index] * register["bits"]
        if register["saving"] > 0:
            entry["saving"] += register["saving"]
            entry["worth"] += 1
    total = collections.defaultdict(float)
    for entry in by_unit.values():
        for key, value in entry.items():
            total[key] += value
    by_unit["all"] = total

    unit_body = []
    for name in sorted(by_unit, key=unit_order):
        entry = by_unit[name]
        free_count = entry["free clk_core"] + entry["free clk_link"]
        row = [name, f"{entry['behind'] + free_count:.0f}", f"{entry['behind']:.0f}", f"{entry['gates']:.0f}"]
        row += [percent(entry[f"enabled {period}"], entry["behind"]) for period in PERIODS]
        row += [f"{entry['free clk_core']:.0f}", f"{entry['free clk_link']:.0f}"]
        row += [percent(entry[f"hold {period}"], free_count) for period in PERIODS]
        row += [percent(entry["joint run"], free_count), percent(entry["joint steps"], free_count)]
        row += [f"{entry['clock mw']:.3f}", f"{entry['worth']:.0f}", f"{entry['saving']:.3f}"]
        unit_body.append(row)
    unit_table = rst(["Unit", "Flops", "Gated", "Gates", "Enabled, run (%)", "Enabled, steps (%)",
                      "Free clk_core", "Free clk_link", "Hold, run (%)", "Hold, steps (%)",
                      "Register hold, run (%)", "Register hold, steps (%)", "Free clock (mW)",
                      "Registers worth a gate", "Gate saving, run (mW)"], unit_body)

    registers.sort(key=lambda register: -register["saving"])
    register_body = [[register["name"], register["unit"], register["clock"], str(register["bits"]),
                      f"{100 * register['shares'][0]:.1f}", f"{100 * register['shares'][1]:.1f}",
                      f"{register['clock_mw']:.3f}", f"{register['saving']:.3f}"]
                     for register in registers[:TOP_REGISTERS]]
    register_table = rst(["Register", "Unit", "Clock", "Bits", "Holds, run (%)", "Holds, steps (%)",
                          "Clock (mW)", "Gate saving, run (mW)"], register_body, left=3)

    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(unit_table + "\n\n" + gate_table + "\n\n" + register_table + "\n\n")
        handle.write(f"One more gate is taken to cost {gate_cost * 1e3:.2f} uW, the mean clock pin power of the "
                     f"{len(gate_pins)} gates in the netlist.\n")
    print(unit_table)
    print()
    print(gate_table)
    print()
    print(register_table)
    print(f"l4_lp_register_clocks: one more gate costs {gate_cost * 1e3:.2f} uW; {total['worth']:.0f} of {len(registers)} free "
          f"registers save more than that, {total['saving']:.3f} mW together over the run")
    print(f"l4_lp_register_clocks: tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
