#!/usr/bin/env python3
"""Issue offsets at four lanes"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from types import SimpleNamespace

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCE = "build/l4/src"
WORK = "build/l4_offsets"
CONFIG = "signoff/xfmr_engine_l4.toml"
CURRENT = 16

STAGGER_LINE = re.compile(r"^(\s*localparam\s+int\s+SLOT_STAGGER\s*=\s*)\d+(\s*;)", re.M)

# Runs of the testbench that judge the offset
CONFIRM_RUNS = ("+test=workload ", "+test=issue_order ")

# issue_order as the testbench sets it up: 200 and 24 empty words 2 cycles apart,
# six terminals and no records, slot 3 strobed 100 and 250 cycles late
ORDER_LONG = 200
ORDER_SHORT = 24
ORDER_DISTANCE = 2
ORDER_ITEMS = 6
ORDER_DELAYS = (100, 250)
ORDER_GAP = 100

# The late strobe of slot 3 follows its VOLTAGE packet and the 48-cycle settle.
# The RTL run at offset 16 shows it 55 cycles after the delay.
ORDER_LATE_START = 55


def folder_of(offset):
    return os.path.join(WORK, "stagger_%02d" % offset)


def prepare(offset):
    """Copy the derivative's sources and set the offset in the copy's package."""
    folder = folder_of(offset)
    source = os.path.join(folder, "src")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(SOURCE, source, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
    package = os.path.join(source, "rtl", "xfmr_pkg.sv")
    with open(package) as handle:
        text = handle.read()
    text, count = STAGGER_LINE.subn(r"\g<1>%d\g<2>" % offset, text)
    if count != 1:
        raise SystemExit("l4_offsets: %d SLOT_STAGGER lines in %s" % (count, package))
    with open(package, "w") as handle:
        handle.write(text)
    return source


# estimate, run in a process of its own so that the copy's model reads the copy's package

def order_estimate(timing, package):
    """Ends of the issue_order slots on the model's sequencer, in cycles after the first strobe."""

    def run(words):
        distances = [ORDER_DISTANCE] * (words - 1) + [0]
        return SimpleNamespace(words=list(enumerate(distances)), restamps=())

    def start(sequencer, slot, words, time):
        result = SimpleNamespace(slot=slot, tag=slot, traces=[run(words)], history_items=ORDER_ITEMS)
        sequencer.start(result, time)

    def finish(sequencer, ends):
        while sequencer.running:
            for completion in sequencer.run_until(sequencer.now + 100000):
                ends[completion.slot] = completion.arrival

    sequencer = timing.Sequencer(package)
    ends = [0] * 4
    for slot in range(4):
        start(sequencer, slot, ORDER_LONG, 0)
    finish(sequencer, ends)
    together = ends

    late = []
    for delay in ORDER_DELAYS:
        sequencer = timing.Sequencer(package)
        ends = [0] * 4
        for slot in range(3):
            start(sequencer, slot, ORDER_LONG, 0)
        for completion in sequencer.run_until(delay + ORDER_LATE_START):
            ends[completion.slot] = completion.arrival
        start(sequencer, 3, ORDER_SHORT, delay + ORDER_LATE_START)
        finish(sequencer, ends)
        late.append(ends)
    return together, late


def estimate(source):
    sys.path.insert(0, os.path.abspath(source))
    from model import casegen, compiler, make_cases, params, timing

    package = params.get()

    # Keep the case's deadline out of the session, so that an offset that misses it still gives its figures.
    class Unchecked(casegen.Session):
        def set_deadline(self, cycles):
            self._emit(casegen.command(casegen.DEADLINE, 0, cycles))
            self.step_deadline = cycles

    make_cases.Session = Unchecked
    program = make_cases.transformer_program()
    session = make_cases.workload()
    solves = sum(result.solves for result in session.step_results)
    latest = max(arrival - strobe for _, _, _, strobe, arrival in session.norton_log if strobe is not None)
    strobes = [session.strobe_times[tag] for tag in sorted(session.strobe_times)]
    together, late = order_estimate(timing, package)
    return {
        "offset": package["SLOT_STAGGER"],
        "lanes": package["DEFAULT_LANES"],
        "words": program.word_count,
        "path": program.span,
        "four_slots": compiler.step_cycles(program),
        "busy": session.sequencer.busy_cycles,
        "solves": solves,
        "cycles_per_solve": session.sequencer.busy_cycles / solves,
        "latest_norton": latest,
        "deadline": session.step_deadline,
        "strobe_spacing": sorted({later - earlier for earlier, later in zip(strobes, strobes[1:])}),
        "order_ends": together,
        "order_gap": max(later - earlier for earlier, later in zip(together, together[1:])),
        "order_late_ends": late,
        "order_late_margin": min(min(ends[:3]) - ends[3] for ends in late),
    }


# sweep

def estimate_row(source):
    offset = int(os.path.basename(os.path.dirname(source)).split("_")[-1])
    result = subprocess.run([sys.executable, os.path.abspath(__file__), "--estimate", source],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise SystemExit("l4_offsets: estimate at offset %d failed" % offset)
    row = json.loads(result.stdout.strip().splitlines()[-1])
    if row["offset"] != offset or row["lanes"] != 4:
        raise SystemExit("l4_offsets: the copy reads offset %d at %d lanes" % (row["offset"], row["lanes"]))
    return row


def sweep(offsets, name):
    rows = []
    header = "%6s %5s %5s %10s %10s %8s %8s %8s" % ("offset", "words", "path", "4 slots", "cy/solve",
                                                  "NORTON", "gap", "late")
    print("Estimate of the workload and of issue_order at four lanes, by the model")
    print(header)
    for offset in offsets:
        row = estimate_row(prepare(offset))
        rows.append(row)
        print("%6d %5d %5d %10d %10.2f %8d %8d %8d" % (offset, row["words"], row["path"], row["four_slots"],
                                                       row["cycles_per_solve"], row["latest_norton"],
                                                       row["order_gap"], row["order_late_margin"]),
              flush=True)

    # report the workload's strobes and deadline once
    spacing = {tuple(row["strobe_spacing"]) for row in rows}
    deadlines = {row["deadline"] for row in rows}
    print("workload strobes %s cycles apart, deadline %s cycles"
          % (" or ".join(",".join(map(str, item)) for item in sorted(spacing)),
             ",".join(map(str, sorted(deadlines)))))

    # Take the shortest workload step that keeps every NORTON packet 100 cycles inside the deadline,
    # as the case generator requires, and the smallest change from 16 among equals.
    usable = [row for row in rows if row["latest_norton"] <= row["deadline"] - 100]
    if not usable:
        raise SystemExit("l4_offsets: no offset keeps the workload inside its deadline")
    best = min(usable, key=lambda row: (row["busy"], abs(row["offset"] - CURRENT), row["offset"]))
    print("shortest estimated workload step of these offsets: SLOT_STAGGER %d "
          "(%.2f cycles a solve, NORTON %d cycles, gap %d cycles)"
          % (best["offset"], best["cycles_per_solve"], best["latest_norton"], best["order_gap"]))
    if best["order_gap"] > ORDER_GAP:
        print("the estimate puts its issue_order gap over %d cycles" % ORDER_GAP)

    os.makedirs(WORK, exist_ok=True)
    with open(os.path.join(WORK, "estimate_%s.json" % name), "w") as handle:
        json.dump({"rows": rows, "candidate": best["offset"]}, handle, indent=1)
        handle.write("\n")
    return best["offset"]


# RTL runs

def case_spacing(path):
    """Cycles between the STROBE commands of a case file, and its DEADLINE."""
    sys.path.insert(0, ROOT)
    from model import casegen

    time = 0
    strobes = []
    deadline = None
    with open(path) as handle:
        lines = handle.read().split("\n")[1:]
    for line in lines:
        if not line:
            continue
        code = int(line[0:2], 16)
        argument = int(line[2:8], 16)
        if code == casegen.WAIT:
            time += argument
        elif code == casegen.STROBE:
            time += casegen.STROBE_CYCLES
            strobes.append(time)
        elif code == casegen.DEADLINE:
            deadline = int(line[8:], 16)
    return sorted({later - earlier for earlier, later in zip(strobes, strobes[1:])}), deadline


def confirm(offset, every_run, threads):
    folder = folder_of(offset)
    source = prepare(offset)
    row = estimate_row(source)
    print("estimate at offset %d: %.2f cycles a solve, NORTON %d cycles, issue_order ends %s, late ends %s"
          % (offset, row["cycles_per_solve"], row["latest_norton"], row["order_ends"], row["order_late_ends"]))

    # write the copy's cases again and check them
    print("== cases at offset %d in %s" % (offset, source), flush=True)
    for extra, log in (([], "cases.log"), (["--check"], "case_check.log")):
        with open(os.path.join(folder, log), "w") as handle:
            result = subprocess.run([sys.executable, os.path.join(source, "model", "make_cases.py")] + extra,
                                    stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            print(open(os.path.join(folder, log)).read())
            raise SystemExit("l4_offsets: make_cases.py %s failed at offset %d" % (" ".join(extra), offset))
    with open(os.path.join(folder, "cases.log")) as handle:
        for line in handle:
            if line.startswith("workload"):
                print(line.rstrip())
    spacing, deadline = case_spacing(os.path.join(source, "tests", "cases", "workload.hex"))
    print("workload.hex: strobes %s cycles apart, deadline %s cycles" % (",".join(map(str, spacing)), deadline))

    # point a design description and a configuration at the copy
    design = os.path.join(folder, "design.json")
    subprocess.run([sys.executable, "scripts/eco_design_json.py", os.path.join(source, "design.json"),
                    source, design], check=True)
    with open(design) as handle:
        description = json.load(handle)
    if not every_run:
        runs = [run for run in description["bench"]["plusargs"] if run.startswith(CONFIRM_RUNS)]
        if len(runs) != len(CONFIRM_RUNS):
            raise SystemExit("l4_offsets: the bench lacks a workload or issue_order run")
        description["bench"]["plusargs"] = runs
    with open(design, "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")
    with open(CONFIG) as handle:
        text = handle.read()
    text, count = re.subn(r'^design = ".*"$', 'design = "%s"' % design, text, flags=re.M)
    if count != 1:
        raise SystemExit("l4_offsets: no design line in %s" % CONFIG)
    config = os.path.join(folder, os.path.basename(CONFIG))
    with open(config, "w") as handle:
        handle.write(text)

    # run the bench through the sign-off command
    out = "build/signoff/l4_offset_%02d" % offset
    print("== bench at offset %d: signoff run %s --only design,bench --out %s" % (offset, config, out), flush=True)
    result = subprocess.run(["signoff", "run", config, "-j", str(threads), "--only", "design,bench", "--out", out],
                            capture_output=True, text=True)
    with open(os.path.join(folder, "signoff.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    for line in (result.stdout + result.stderr).splitlines():
        if re.match(r"^(PASS|FAIL|OPEN|N/A|SIGNOFF)", line):
            print(line)

    # read the figures and the runs' own lines
    status = 0 if result.returncode == 0 else 1
    logs = os.path.join(out, "bench")
    wanted = re.compile(r"FIGURE|worst NORTON|issue order|BENCH (PASS|FAIL)|\$error|Error")
    found = {}
    for name in sorted(os.listdir(logs)) if os.path.isdir(logs) else []:
        if not name.endswith(".log") or not name.startswith("run."):
            continue
        with open(os.path.join(logs, name)) as handle:
            lines = [line.rstrip() for line in handle if wanted.search(line)]
        print("-- %s" % name[4:-4])
        for line in lines:
            print("   " + line)
        found[name] = lines
    if not found:
        print("l4_offsets: no run logs in %s" % logs)
        return 1

    # judge the workload and issue_order runs
    workload = "\n".join(next((lines for name, lines in found.items() if "test=workload" in name), []))
    order = "\n".join(next((lines for name, lines in found.items() if "test=issue_order" in name), []))
    lanes = re.search(r"FIGURE lanes (\d+)", workload)
    cycles = re.search(r"FIGURE cycles_per_solve ([\d.]+)", workload)
    worst = re.search(r"worst NORTON latency (\d+)", workload)
    problems = []
    if not lanes or int(lanes.group(1)) != 4:
        problems.append("workload: FIGURE lanes is not 4")
    if not cycles or float(cycles.group(1)) > 96:
        problems.append("workload: FIGURE cycles_per_solve missing or over 96")
    if not worst or deadline is None or int(worst.group(1)) > deadline:
        problems.append("workload: worst NORTON latency missing or over the deadline")
    if "BENCH PASS" not in workload or "BENCH FAIL" in workload:
        problems.append("workload: no BENCH PASS")
    if "BENCH PASS" not in order or "BENCH FAIL" in order:
        problems.append("issue_order: no BENCH PASS")
    for problem in problems:
        print("FAIL offset %d, %s" % (offset, problem))
    if not problems:
        print("PASS offset %d: lanes 4, %s cycles a solve, worst NORTON %s of %d cycles, issue_order passes"
              % (offset, cycles.group(1), worst.group(1), deadline))
    return 1 if problems or status else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--offsets", default="0-32", help="offsets to estimate, as A-B or a list A,B,C")
    parser.add_argument("--confirm", type=int, help="run the bench at this offset instead of estimating")
    parser.add_argument("--all-runs", action="store_true", help="with --confirm, every run of the bench")
    parser.add_argument("-j", "--threads", type=int, default=4)
    parser.add_argument("--estimate", help=argparse.SUPPRESS)
    args = parser.parse_args()
    os.chdir(ROOT)

    if args.estimate:
        print(json.dumps(estimate(args.estimate)))
        return 0
    if not os.path.isfile(os.path.join(SOURCE, "rtl", "xfmr_pkg.sv")):
        raise SystemExit("l4_offsets: %s is missing, run make l4_src first" % SOURCE)
    if args.confirm is not None:
        return confirm(args.confirm, args.all_runs, args.threads)

    if "-" in args.offsets:
        first, last = (int(part) for part in args.offsets.split("-"))
        offsets = list(range(first, last + 1))
    else:
        offsets = [int(part) for part in args.offsets.split(",")]
    sweep(offsets, args.offsets.replace(",", "_"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
