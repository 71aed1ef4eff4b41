#!/usr/bin/env python3
"""Runs of the testbench with the memory clock gating check"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import threading

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROW = re.compile(r"^gating: (\S+)\s+(clk|rclk|wclk)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$")
MISSED = re.compile(r"gating: FAIL (\S+ \w+): \w+ is 1 and the pin did not pulse")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description whose bench runs are chosen")
    parser.add_argument("--runs", required=True, help="regular expression choosing the bench's runs by plusargs")
    parser.add_argument("--files", required=True, help="cell models and design sources in order; a file list (.f) is read with -f")
    parser.add_argument("--check", required=True, help="the gating check, built in after the testbench's own files")
    parser.add_argument("--simulate", required=True, help="simulator command, with {files}, {cache} and {plusargs}")
    parser.add_argument("--out", required=True, help="folder of the logs and the simulator's cache")
    parser.add_argument("--label", required=True, help="what is simulated, for the messages")
    parser.add_argument("--held", default="", help="memory and pin whose gate enable is held low, such as "
                                                   "'u_sched_seq.u_sched clk': every run must then miss pulses there alone")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds a run may take")
    return parser.parse_args()


def run(command, log, timeout):
    """Run one simulation, show its progress lines and keep its log; return the exit code, or None if it hung."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace", start_new_session=True)
        timer = threading.Timer(timeout, lambda: os.killpg(process.pid, 9))
        timer.start()
        for line in process.stdout:
            handle.write(line)
            if ("gating:" in line and not ROW.match(line)) or line.startswith("BENCH"):
                print("  " + line.rstrip(), flush=True)
        code = process.wait()
        hung = not timer.is_alive()
        timer.cancel()
    return None if hung else code


def main():
    arguments = parse_args()
    with open(os.path.join(ROOT, arguments.design)) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    runs = [entry for entry in design["bench"]["plusargs"] if re.search(arguments.runs, entry)]
    if not runs:
        print("%s: no run of the bench matches %r" % (arguments.label, arguments.runs))
        return 2
    os.makedirs(arguments.out, exist_ok=True)
    paths = arguments.files.split() + design["bench"]["files"] + [arguments.check]
    files = " ".join(("-f " if path.endswith(".f") else "") + shlex.quote(path) for path in paths)

    # every run, with the table of each
    totals = {}
    order = []
    cycles = 0
    failures = []
    for index, entry in enumerate(runs):
        log = os.path.join(arguments.out, "run%d.log" % index)
        print("%s: run %d of %d: %s" % (arguments.label, index + 1, len(runs), entry), flush=True)
        plusargs = "%s +period_ns=%g" % (entry, period)
        command = arguments.simulate.format(files=files, cache=shlex.quote(os.path.join(arguments.out, "cache")),
                                            plusargs=plusargs)
        code = run(command, log, arguments.timeout)
        with open(log, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
        for line in lines:
            row = ROW.match(line)
            if row:
                key = (row.group(1), row.group(2))
                if key not in totals:
                    order.append(key)
                    totals[key] = [0, 0, 0, 0]
                enabled, extra, longest, missed = (int(value) for value in row.groups()[2:])
                totals[key] = [totals[key][0] + enabled, totals[key][1] + extra, max(totals[key][2], longest),
                               totals[key][3] + missed]
            counted = re.match(r"gating: (\d+) cycles checked", line)
            if counted:
                cycles += int(counted.group(1))
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        passed = (code == 0 and verdicts[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in " ".join(verdicts)
                  and any(line.startswith("gating: PASS") for line in lines))
        missed = sorted(set(MISSED.search(line).group(1) for line in lines if MISSED.search(line)))

        # With a gate held low, the run must fail on missed pulses of that pin alone.
        if arguments.held:
            if passed:
                failures.append("%s passed with the gate of %s held low" % (entry, arguments.held))
            elif missed != [arguments.held]:
                failures.append("%s missed pulses at %s, not at %s alone" % (entry, ", ".join(missed) or "no pin",
                                                                           arguments.held))
            else:
                print("%s: run %d failed on missed pulses of %s alone, as it must" % (arguments.label, index + 1,
                                                                                  arguments.held))
            continue
        if not passed:
            reason = "hung" if code is None else "exit code %d" % code
            failures.append("%s failed (%s); see %s" % (entry, reason, log))

    if arguments.held:
        for failure in failures:
            print("%s: FAIL %s" % (arguments.label, failure))
        print("%s: %s, the gate of %s held low %s" % (
            arguments.label, "FAIL" if failures else "PASS", arguments.held,
            "went unnoticed or was misnamed" if failures else "was found in every run"))
        return 1 if failures else 0

    # enabled cycles and extra pulses of the whole set
    print("%s: %-32s %-5s %9s %9s %7s %7s" % (arguments.label, "memory", "pin", "enabled", "extra", "longest", "missed"))
    for memory, pin in order:
        enabled, extra, longest, missed = totals[(memory, pin)]
        print("%s: %-32s %-5s %9d %9d %7d %7d" % (arguments.label, memory, pin, enabled, extra, longest, missed))
        if enabled == 0:
            failures.append("no run enabled %s %s" % (memory, pin))
    if len(order) < 19:
        failures.append("%d memory clock pins in the tables, not 19" % len(order))
    for failure in failures:
        print("%s: FAIL %s" % (arguments.label, failure))
    print("%s: %s, %d runs, %d cycles checked, %d pins, %d missed pulses, %d extra pulses" % (
        arguments.label, "FAIL" if failures else "PASS", len(runs), cycles, len(order),
        sum(value[3] for value in totals.values()), sum(value[1] for value in totals.values())))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
