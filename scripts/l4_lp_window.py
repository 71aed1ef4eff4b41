#!/usr/bin/env python3
# Window of whole time steps in a workload run

import argparse
import re
import sys

STROBE = re.compile(r"^\[(\d+\.\d+) ns\] case workload command \d+: strobe, tag (\d+)$")
END = re.compile(r"^\[(\d+\.\d+) ns\] workload: \d+ packets checked")
# Each boundary sits this far before a rising edge of clk_core, where no net of the core moves.
OFFSET_PS = 100


def fail(message):
    print(f"l4_lp_window: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Find the whole time steps of a workload run in its log: from the "
                                     "clk_core edge that samples the first step strobe to the edge one step "
                                     "after the last, taking a step as the strobes' spacing.")
    parser.add_argument("log")
    parser.add_argument("period_ns", type=float)
    parser.add_argument("window", help="output: the window as make variables")
    args = parser.parse_args()

    try:
        with open(args.log, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(error)
    strobes = []
    end_ns = None
    for line in lines:
        match = STROBE.match(line.strip())
        if match:
            strobes.append(float(match.group(1)))
        match = END.match(line.strip())
        if match:
            end_ns = float(match.group(1))
    print(f"l4_lp_window: {len(strobes)} strobes in {args.log}")
    if len(strobes) < 2:
        fail("fewer than two strobes, so the step length is unknown")
    if end_ns is None:
        fail("the run has no closing workload line")
    if "BENCH PASS" not in lines:
        fail("the run did not pass")

    # The note of a strobe is printed at the edge that samples it.
    period_ps = round(args.period_ns * 1000)
    edges = [round(time * 1000) for time in strobes]
    spacings = {later - earlier for earlier, later in zip(edges, edges[1:])}
    if len(spacings) != 1:
        fail(f"the strobes are not evenly spaced: {sorted(spacings)} ps")
    step_ps = spacings.pop()
    if step_ps % period_ps:
        fail(f"a step of {step_ps} ps is not a whole number of {period_ps} ps cycles")
    from_ps = edges[0] - OFFSET_PS
    to_ps = edges[-1] + step_ps - OFFSET_PS
    run_ps = round(end_ns * 1000)
    if to_ps > run_ps:
        fail(f"the last step ends at {to_ps} ps, after the run's end at {run_ps} ps")
    cycles = (to_ps - from_ps) // period_ps
    with open(args.window, "w", encoding="utf-8") as handle:
        handle.write(f"WINDOW_FROM_PS = {from_ps}\nWINDOW_TO_PS = {to_ps}\nWINDOW_CYCLES = {cycles}\n"
                     f"WINDOW_STEPS = {len(edges)}\nWINDOW_STEP_CYCLES = {step_ps // period_ps}\n"
                     f"RUN_END_PS = {run_ps}\nRUN_CYCLES = {run_ps // period_ps}\n")
    print(f"l4_lp_window: {len(edges)} steps of {step_ps // period_ps} cycles, {from_ps / 1000:.3f} to "
          f"{to_ps / 1000:.3f} ns, {cycles} cycles of the run's {run_ps / period_ps:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
