#!/usr/bin/env python3
"""Mutants of the power-recovery RTL lines, judged by the testbench and the gating check"""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shlex
import shutil
import sys

import eco_mutants

ROOT = eco_mutants.ROOT
ROW = re.compile(r"^gating: (\S+)\s+(clk|rclk|wclk)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the patched sources")
    parser.add_argument("--patch", required=True, help="the RTL patch whose added lines are mutated")
    parser.add_argument("--check", required=True, help="the gating check, built into the bench beside its own files")
    parser.add_argument("--models", default="", help="model files and file lists (.f) of macros and cells, ahead of the design")
    parser.add_argument("--build", required=True, help="simulator build command, with {top}, {folder} and {files}")
    parser.add_argument("--compile", required=True, help="compile command of the built model, with {folder}")
    parser.add_argument("--program", required=True, help="path of the bench program, with {folder}")
    parser.add_argument("--run-args", default="", help="plusargs added to every run")
    parser.add_argument("--runs", required=True, help="regular expression choosing the bench's runs by plusargs")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=60.0, help="seconds a run may take before it counts as hung")
    return parser.parse_args()


def listed(paths):
    """The files of a list of paths, with each file list (.f) read in its place."""
    files = []
    for path in paths:
        if path.endswith(".f"):
            with open(os.path.join(ROOT, path)) as handle:
                files += [os.path.join(ROOT, line.strip()) for line in handle if line.strip()]
        else:
            files.append(os.path.join(ROOT, path))
    return files


def assertion_lines(lines):
    """Numbers (from 1) of the lines of always blocks that hold an assertion, or that drive only signals
    read by such blocks. Synthesis drops them, as the sign-off's mutants leave assertions out."""
    blocks = []
    start = 0
    while start < len(lines):
        if not re.match(r"\s*always(_ff|_comb|_latch)?\b", eco_mutants.split_comment(lines[start])[0]):
            start += 1
            continue
        depth = 0
        for end in range(start, len(lines)):
            code = eco_mutants.split_comment(lines[end])[0]
            depth += len(re.findall(r"\bbegin\b", code)) - len(re.findall(r"\bend\b", code))
            if depth <= 0 and (end > start or ";" in code):
                break
        blocks.append((start, end))
        start = end + 1

    def text(block):
        return [eco_mutants.split_comment(lines[number])[0] for number in range(block[0], block[1] + 1)]

    kept_out = [block for block in blocks if any(re.search(r"\bassert\b", code) for code in text(block))]
    changed = True
    while changed:
        changed = False
        inside = set(number for block in kept_out for number in range(block[0], block[1] + 1))
        for block in blocks:
            if block in kept_out:
                continue
            targets = set(re.findall(r"^\s*(\w+)(?:\[[^\]]*\])?\s*<?=[^=]", "\n".join(text(block)), re.M))
            own = set(range(block[0], block[1] + 1))
            read_elsewhere = any(re.search(r"\b%s\b" % target, eco_mutants.split_comment(line)[0])
                                 and not re.match(r"\s*(logic|wire|reg|bit)\b", line)
                                 for target in targets for number, line in enumerate(lines)
                                 if number not in inside and number not in own)
            if targets and not read_elsewhere:
                kept_out.append(block)
                changed = True
    return set(number + 1 for block in kept_out for number in range(block[0], block[1] + 1))


def address_permutation(lines, number, label, directions):
    """True for an inverted address bit at the only port of a single-port memory wrapper."""
    if label != "bit 0 of port addr inverted":
        return False
    ports = directions.get(eco_mutants.instance_module(lines, number), {})
    return "addr" in ports and "raddr" not in ports and "waddr" not in ports


def judge_run(program, words, log, timeout):
    """None for a pass of the bench and of the gating check, else why the run failed, from its first fault."""
    reason = eco_mutants.run_bench(program, words, log, timeout)
    with open(log, errors="replace") as handle:
        lines = handle.read().split("\n")
    faults = [line.strip() for line in lines if re.search(r"gating: FAIL|BENCH FAIL|%Error", line)]
    if reason:
        return (faults[0] if faults and not reason.startswith("hung") else reason)[:160]
    if not any(line.startswith("gating: PASS") for line in lines):
        return (faults[0] if faults else "no gating verdict")[:160]
    return None


def main():
    arguments = parse_args()
    with open(arguments.design) as handle:
        design = json.load(handle)
    sources = [os.path.join(ROOT, path) for path in design["files"]]
    bench_files = [os.path.join(ROOT, path) for path in design["bench"]["files"]] + [os.path.join(ROOT, arguments.check)]
    models = listed(arguments.models.split())
    period = design["clocks"][0]["period_ns"]
    extra = shlex.split(arguments.run_args) + ["+period_ns=%g" % period]
    runs = [(entry, shlex.split(entry) + extra) for entry in design["bench"]["plusargs"]
            if re.search(arguments.runs, entry)]
    if not runs:
        print("l4_lp_mutants: no run of the bench matches %r" % arguments.runs)
        return 2
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)

    # mutants of every added line
    directions = eco_mutants.port_directions(sources)
    mutants = []
    for path, added in sorted(eco_mutants.added_lines(arguments.patch).items()):
        matches = [source for source in sources if source.endswith("/" + path)]
        if len(matches) != 1:
            print("l4_lp_mutants: %s of the patch is not one source of the design" % path)
            return 2
        with open(matches[0]) as handle:
            lines = handle.read().split("\n")
        count = 0
        checks = assertion_lines(lines)
        for number, text in added:
            if lines[number - 1] != text:
                print("l4_lp_mutants: %s line %d differs from the patch; make the level's sources first" % (path, number))
                return 2
            if number in checks:
                continue
            for label, new in eco_mutants.line_mutants(lines, number, directions):
                mutants.append({"file": matches[0], "path": path, "line": number, "label": label, "text": new,
                                "aside": address_permutation(lines, number, label, directions)})
                count += 1
        left_out = sum(1 for number, _ in added if number in checks)
        print("l4_lp_mutants: %s, %d added lines, %d of them assertions or their support and left out, %d mutants" % (
            path, len(added), left_out, count))
    if not mutants:
        print("l4_lp_mutants: the patch adds no line that can be mutated")
        return 2
    print("l4_lp_mutants: %d mutants, %d runs each at most: %s" % (len(mutants), len(runs),
                                                                  "; ".join(entry for entry, _ in runs)), flush=True)

    # Every run passes without a mutant, and the runs together enable every memory clock pin.
    base = os.path.join(arguments.out, "base")
    program, log = eco_mutants.build(arguments, base, design["bench"]["top"], models + sources + bench_files)
    if program is None:
        print("l4_lp_mutants: the bench does not build without a mutant; see %s" % log)
        return 2
    enabled = {}
    for index, (entry, words) in enumerate(runs):
        log = os.path.join(base, "run%d.log" % index)
        reason = judge_run(program, words, log, arguments.timeout)
        if reason:
            print("l4_lp_mutants: without a mutant the run %s fails: %s" % (entry, reason))
            return 2
        with open(log, errors="replace") as handle:
            for line in handle:
                row = ROW.match(line)
                if row:
                    key = "%s %s" % (row.group(1), row.group(2))
                    enabled[key] = enabled.get(key, 0) + int(row.group(3))
    idle = sorted(key for key, count in enabled.items() if count == 0)
    if len(enabled) != 19 or idle:
        print("l4_lp_mutants: the runs enable %d of 19 memory clock pins; idle: %s" % (
            len(enabled) - len(idle), ", ".join(idle) or "none"))
        return 2
    print("l4_lp_mutants: every run passes without a mutant, and the runs enable all 19 memory clock pins", flush=True)

    def judge(number):
        mutant = mutants[number]
        if mutant["aside"]:
            return "set aside", "an address bit inverted at every access of a single-port memory only moves its words", ""
        folder = os.path.join(arguments.out, "m%03d" % number)
        os.makedirs(folder)
        with open(mutant["file"]) as handle:
            lines = handle.read().split("\n")
        lines[mutant["line"] - 1] = mutant["text"]
        changed = os.path.join(folder, os.path.basename(mutant["file"]))
        with open(changed, "w") as handle:
            handle.write("\n".join(lines))
        files = models + [changed if source == mutant["file"] else source for source in sources] + bench_files
        program, log = eco_mutants.build(arguments, os.path.join(folder, "obj"), design["bench"]["top"], files)
        if program is None:
            return "not built", "see %s" % log, ""
        verdict = ("survived", "every run passes", "")
        for index, (entry, words) in enumerate(runs):
            reason = judge_run(program, words, os.path.join(folder, "run%d.log" % index), arguments.timeout)
            if reason:
                verdict = ("caught", reason, entry)
                break
        shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)
        return verdict

    # judge the mutants side by side
    verdicts = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(judge, number): number for number in range(len(mutants))}
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            number = futures[future]
            mutant = mutants[number]
            verdict, reason, entry = future.result()
            verdicts[number] = (verdict, reason, entry)
            print("[%d/%d] m%03d %s:%d %s: %s%s" % (done, len(mutants), number, mutant["path"], mutant["line"],
                                                    mutant["label"], verdict, " by %s (%s)" % (entry, reason)
                                                    if entry else " (%s)" % reason), flush=True)

    # summary
    with open(os.path.join(arguments.out, "mutants.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mutant", "file", "line", "change", "verdict", "run", "reason", "text"])
        for number, mutant in enumerate(mutants):
            verdict, reason, entry = verdicts[number]
            writer.writerow(["m%03d" % number, mutant["path"], mutant["line"], mutant["label"], verdict, entry,
                             reason, mutant["text"].strip()])
    counts = {name: sum(1 for verdict, _, _ in verdicts.values() if verdict == name)
              for name in ("caught", "survived", "not built", "set aside")}
    for number, mutant in enumerate(mutants):
        if verdicts[number][0] != "caught":
            print("%s: m%03d %s:%d %s: %s (%s)" % (verdicts[number][0].upper(), number, mutant["path"], mutant["line"],
                                                   mutant["label"], mutant["text"].strip(), verdicts[number][1]))
    print("l4_lp_mutants: %d mutants, %d caught, %d survived, %d not built, %d set aside; table in %s" % (
        len(mutants), counts["caught"], counts["survived"], counts["not built"], counts["set aside"],
        os.path.join(arguments.out, "mutants.csv")))
    return 0 if counts["caught"] + counts["set aside"] == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
