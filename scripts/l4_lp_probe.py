#!/usr/bin/env python3
# Probe of memory ports and held registers for the workload run

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import l4_lp_netlist as netlist_reader  # noqa: E402

PORTS = {
    "fakeram": [("clk", "ce_in")],
    "fakeregfile": [("rclk", "ren_in"), ("wclk", "wen_in")],
}


def fail(message):
    print(f"l4_lp_probe: FAIL: {message}")
    sys.exit(1)


def reference(rtl, instance, pin):
    """Hierarchical name of an instance pin below the bench's dut."""
    if rtl:
        return f"xfmr_tb.dut.{instance}.{pin}"
    return f"xfmr_tb.dut.\\{instance} .{pin}"


def main():
    parser = argparse.ArgumentParser(description="Write a probe module that counts, at each rising edge of the "
                                     "clock ports, the cycles in which each memory port is enabled and in which "
                                     "each register on a free clock holds (D equals Q in every bit), over the "
                                     "whole run and over a window given to the run as +measure_from_ps and "
                                     "+measure_to_ps.")
    parser.add_argument("netlist", help="the flat netlist whose memories and flip-flops are probed")
    parser.add_argument("probe", help="output: the probe module")
    parser.add_argument("rows", help="output: what each counter of the probe counts")
    parser.add_argument("--rtl", action="store_true", help="probe the RTL's hierarchy, memory ports only")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        design = netlist_reader.Netlist(args.netlist, args.lef)
    except (OSError, netlist_reader.NetlistError) as error:
        fail(error)
    print(f"l4_lp_probe: {len(design.cells)} cells in {args.netlist}")

    # Memory ports
    rows = []
    for memory in design.of_kind(netlist_reader.MACRO_MASTER):
        kind = design.master(memory).split("_")[0]
        for clock, enable in PORTS[kind]:
            if clock not in design.cells[memory][1] or enable not in design.cells[memory][1]:
                fail(f"{memory} ({design.master(memory)}) has no {clock} or {enable} connection")
            rows.append(("port", memory, enable, "clk_core", [(memory, clock), (memory, enable)]))
    if not rows:
        fail(f"no memories in {args.netlist}")
    print(f"l4_lp_probe: {len(rows)} memory ports")

    # Registers on a free clock, bit by bit
    registers = collections.defaultdict(list)
    if not args.rtl:
        for flop in design.of_kind(netlist_reader.FLOP_MASTER):
            kind, source, _ = design.clock_source(design.net(flop, "CLK"))
            if kind == "port":
                registers[(source, netlist_reader.register_of(flop))].append(flop)
            elif kind == "other":
                fail(f"the clock of {flop} comes from {source}, neither a gate nor a clock port")
        if not registers:
            fail("no flip-flops on a free clock")
        for (clock, register), flops in sorted(registers.items()):
            rows.append(("register", register, len(flops), clock, [(flop, None) for flop in flops]))
        print(f"l4_lp_probe: {sum(len(flops) for flops in registers.values())} flip-flops on a free clock "
              f"in {len(registers)} registers")

    # Write the module
    lines = ["// Workload probe, written by scripts/l4_lp_probe.py",
             "`timescale 1ps/1ps",
             "module l4_lp_probe;",
             f"  localparam int ROWS = {len(rows)};",
             "  longint from_ps = 0;",
             "  longint to_ps = 64'h7fff_ffff_ffff_ffff;",
             "  longint cycles[2][2];",
             "  longint counts[ROWS][2];",
             "  longint pulses[ROWS][2];",
             "  initial begin",
             "    void'($value$plusargs(\"measure_from_ps=%d\", from_ps));",
             "    void'($value$plusargs(\"measure_to_ps=%d\", to_ps));",
             "    foreach (counts[row]) begin counts[row] = '{0, 0}; pulses[row] = '{0, 0}; end",
             "    cycles = '{'{0, 0}, '{0, 0}};",
             "  end",
             "  function automatic bit inside_window();",
             "    return $time >= from_ps && $time < to_ps;",
             "  endfunction",
             "  always @(posedge xfmr_tb.clk_core) begin",
             "    cycles[0][0]++;",
             "    if (inside_window()) cycles[0][1]++;",
             "  end",
             "  always @(posedge xfmr_tb.clk_link) begin",
             "    cycles[1][0]++;",
             "    if (inside_window()) cycles[1][1]++;",
             "  end"]
    for index, (kind, name, _, clock, pins) in enumerate(rows):
        if kind == "port":
            (memory, clock_pin), (_, enable) = pins
            lines.append(f"  always @(posedge xfmr_tb.clk_core) if ({reference(args.rtl, memory, enable)} === 1'b1) "
                         f"begin counts[{index}][0]++; if (inside_window()) counts[{index}][1]++; end")
            lines.append(f"  always @(posedge {reference(args.rtl, memory, clock_pin)}) "
                         f"begin pulses[{index}][0]++; if (inside_window()) pulses[{index}][1]++; end")
        else:
            terms = " && ".join(f"({reference(False, flop, 'D')} ^ {reference(False, flop, 'QN')}) === 1'b1"
                                for flop, _ in pins)
            lines.append(f"  always @(posedge xfmr_tb.{clock}) if ({terms}) "
                         f"begin counts[{index}][0]++; if (inside_window()) counts[{index}][1]++; end")
    lines += ["  final begin",
              "    $display(\"l4_lp_probe: cycles clk_core %0d %0d clk_link %0d %0d from %0d to %0d\",",
              "             cycles[0][0], cycles[0][1], cycles[1][0], cycles[1][1], from_ps, to_ps);",
              "    for (int row = 0; row < ROWS; row++)",
              "      $display(\"l4_lp_probe: row %0d %0d %0d %0d %0d\", row, counts[row][0], counts[row][1],",
              "               pulses[row][0], pulses[row][1]);",
              "  end",
              "endmodule"]
    with open(args.probe, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.rows, "w", encoding="utf-8") as handle:
        handle.write("row\tkind\tname\tdetail\tclock\tunit\n")
        for index, (kind, name, detail, clock, _) in enumerate(rows):
            handle.write(f"{index}\t{kind}\t{name}\t{detail}\t{clock}\t{netlist_reader.unit_of(name)}\n")
    print(f"l4_lp_probe: {len(rows)} rows, probe in {args.probe}, rows in {args.rows}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
