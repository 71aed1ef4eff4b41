#!/usr/bin/env python3
"""Mutants of the ECO's RTL lines"""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TAIL_BYTES = 20000


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the patched sources")
    parser.add_argument("--patch", required=True, help="the RTL patch whose added lines are mutated")
    parser.add_argument("--build", required=True, help="simulator build command, with {top}, {folder} and {files}")
    parser.add_argument("--compile", required=True, help="compile command of the built model, with {folder}")
    parser.add_argument("--program", required=True, help="path of the bench program, with {folder}")
    parser.add_argument("--run-args", default="", help="plusargs added to every run")
    parser.add_argument("--models", default="", help="model files of macros and cells, ahead of the design")
    parser.add_argument("--runs", default="overrun", help="regular expression choosing the bench's runs by plusargs")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds a run may take before it counts as hung")
    return parser.parse_args()


# added lines of the patch

def added_lines(patch_path):
    """{path in the tree: [(line number, text)]} of the lines that the patch adds under rtl/."""
    added = {}
    path = None
    line = 0
    with open(patch_path) as handle:
        for text in handle:
            text = text.rstrip("\n")
            if text.startswith("+++ "):
                name = text[4:].split("\t")[0].strip()
                name = name[2:] if name.startswith("b/") else name
                path = name if name.startswith("rtl/") and name.endswith(".sv") else None
                continue
            if text.startswith("--- ") or text.startswith("diff "):
                continue
            hunk = re.match(r"@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", text)
            if hunk:
                line = int(hunk.group(1))
                continue
            if path is None:
                continue
            if text.startswith("+"):
                added.setdefault(path, []).append((line, text[1:]))
                line += 1
            elif text.startswith(" "):
                line += 1
    return added


# single-bit mutants of one line

def split_comment(text):
    position = text.find("//")
    return (text, "") if position < 0 else (text[:position], text[position:])


def bracket_depth(code):
    """Depth of [] nesting before each character."""
    depths = []
    depth = 0
    for character in code:
        if character == "]":
            depth -= 1
        depths.append(depth)
        if character == "[":
            depth += 1
    return depths


def operand_before(code, position):
    before = code[:position].rstrip()
    return bool(before) and (before[-1].isalnum() or before[-1] in "_)]'")


def operator_mutants(code):
    depths = bracket_depth(code)
    found = []
    swaps = {"&&": "||", "||": "&&", "==": "!=", "!=": "=="}
    for match in re.finditer(r"&&|\|\||==|!=", code):
        if depths[match.start()] == 0:
            found.append((match.start(), match.end(), swaps[match.group()], "%s to %s" % (match.group(), swaps[match.group()])))
    for match in re.finditer(r"(?<![&|<>=!~^])([&|+])(?![&|=])", code):
        start = match.start()
        if depths[start] > 0:
            continue
        symbol = match.group(1)
        if operand_before(code, start):
            other = {"&": "|", "|": "&", "+": "-"}[symbol]
            found.append((start, start + 1, other, "%s to %s" % (symbol, other)))
        elif symbol in "&|":
            other = "&" if symbol == "|" else "|"
            found.append((start, start + 1, other, "reduction %s to %s" % (symbol, other)))
    for match in re.finditer(r"[~!](?!=)", code):
        if depths[match.start()] == 0:
            found.append((match.start(), match.end(), "", "%s dropped" % match.group()))
    return [(code[:start] + new + code[end:], label) for start, end, new, label in found]


def flip_literal(match):
    width, base, digits = match.group(1), match.group(2).lower(), match.group(3).replace("_", "")
    radix = {"b": 2, "d": 10, "h": 16, "o": 8}[base]
    value = int(digits, radix) ^ 1
    if base == "b":
        text = format(value, "0%db" % len(digits))
    elif base == "h":
        text = format(value, "0%dX" % len(digits))
    elif base == "o":
        text = format(value, "0%do" % len(digits))
    else:
        text = str(value)
    return "%s'%s%s" % (width, match.group(2), text)


def constant_mutants(code):
    depths = bracket_depth(code)
    found = []
    for match in re.finditer(r"(\d+)'([bdhoBDHO])([0-9a-fA-F_]+)", code):
        if depths[match.start()] == 0:
            new = flip_literal(match)
            found.append((match.start(), match.end(), new, "%s to %s" % (match.group(), new)))
    for match in re.finditer(r"(?<![\w'])'([01])(?![\w(])", code):
        if depths[match.start()] == 0:
            new = "'" + ("1" if match.group(1) == "0" else "0")
            found.append((match.start(), match.end(), new, "%s to %s" % (match.group(), new)))
    for match in re.finditer(r"\[(\d+)\]", code):
        new = "[%d]" % (int(match.group(1)) ^ 1)
        found.append((match.start(), match.end(), new, "bit %s to %s" % (match.group(1), new[1:-1])))
    parameter = re.match(r"(\s*localparam\s+int\s+\w+\s*=\s*)(\d+)(\s*;.*)$", code)
    if parameter:
        value = int(parameter.group(2)) ^ 1
        found.append((parameter.start(2), parameter.end(2), str(value), "%s to %d" % (parameter.group(2), value)))
    return [(code[:start] + new + code[end:], label) for start, end, new, label in found]


def condition_mutants(code):
    match = re.search(r"\bif\s*\(", code)
    if not match:
        return []
    depth = 0
    for position in range(match.end() - 1, len(code)):
        if code[position] == "(":
            depth += 1
        elif code[position] == ")":
            depth -= 1
            if depth == 0:
                inner = code[match.end():position]
                return [(code[:match.end()] + "!(" + inner + ")" + code[position:], "condition inverted")]
    return []


def is_constant(expression):
    return re.fullmatch(r"\s*(?:'[01]|\d+'[bdhoBDHO][0-9a-fA-F_]+|\d+)\s*", expression) is not None


def assignment_mutants(code, in_reset):
    found = []
    match = re.match(r"^(\s*(?:assign\s+)?)([\w\[\]:.]+)\s*(<=|=)\s*(.+?);(\s*(?:end)?\s*)$", code)
    if not match or re.match(r"\s*(localparam|parameter|logic|wire|int|for)\b", code):
        return found
    lead, target, operator, value, rest = match.groups()
    if operator == "<=" and is_constant(value) and in_reset:
        found.append((lead + ";" + rest, "reset of %s lost" % target))
        return found
    found.append(("%s%s %s (%s) ^ 1'b1;%s" % (lead, target, operator, value, rest), "bit 0 of %s inverted" % target))
    if operator == "<=":
        found.append(("%s%s <= %s;%s" % (lead, target, target, rest), "%s stuck" % target))
    elif value.strip() != "'0":
        found.append(("%s%s = '0;%s" % (lead, target, rest), "%s stuck at 0" % target))
    return found


def connection_mutants(code, direction):
    match = re.match(r"^(\s*\.(\w+)\s*\()(.*)(\)\s*,?\s*)$", code)
    if not match or direction != "input" or re.search(r"clk|clock", match.group(2)):
        return []
    lead, port, value, rest = match.groups()
    return [(lead + "(" + value + ") ^ 1'b1" + rest, "bit 0 of port %s inverted" % port),
            (lead + "'0" + rest, "port %s stuck at 0" % port)]


def port_directions(sources):
    """{module: {port: direction}} of the design's sources."""
    directions = {}
    for path in sources:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            ports = directions.setdefault(module.group(1), {})
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;)]*?)(?=\b(?:input|output|inout)\b|\)\s*;|;)",
                                           module.group(2), re.S):
                for name in re.findall(r"(\w+)\s*(?:,|$)", declaration.group(2).strip()):
                    ports[name] = declaration.group(1)
    return directions


def instance_module(lines, number):
    """Module of the instance whose port list holds line number, also after a parameter list."""
    named = False
    for earlier in range(number - 2, -1, -1):
        code = split_comment(lines[earlier])[0]
        head = re.match(r"\s*(\w+)\s+(?:#\s*\(.*\)\s*)?\w+\s*\(\s*$", code)
        if head and not named:
            return head.group(1)
        if re.match(r"\s*\)\s*\w+\s*\(\s*$", code):
            named = True
        parameters = re.match(r"\s*(\w+)\s*#\s*\(\s*$", code)
        if parameters and named:
            return parameters.group(1)
    return None


def line_mutants(lines, number, directions):
    """(label, new text) of the single-bit mutants of line number (from 1) of a file."""
    text = lines[number - 1]
    code, comment = split_comment(text)
    stripped = code.strip()
    if not stripped or re.match(r"(module|endmodule|input|output|inout|logic|wire|typedef|always\w*|begin|end\b|for\b|\))",
                                stripped):
        return []
    if re.match(r"\w+\s+\w+\s*\($", stripped):
        return []
    found = []
    if stripped.startswith("."):
        module = instance_module(lines, number)
        port = re.match(r"\s*\.(\w+)", code).group(1)
        found += connection_mutants(code, directions.get(module, {}).get(port))
        found += operator_mutants(code) + constant_mutants(code)
    elif stripped.startswith("localparam"):
        found += constant_mutants(code)
    else:
        context = " ".join(split_comment(line)[0] for line in lines[max(0, number - 4):number - 1])
        in_reset = re.search(r"\bif\s*\(\s*!?\s*\w*rst\w*\s*\)", context) is not None
        found += condition_mutants(code)
        found += operator_mutants(code) + constant_mutants(code)
        found += assignment_mutants(code, in_reset)
    seen = set()
    mutants = []
    for new, label in found:
        if new != code and new not in seen:
            seen.add(new)
            mutants.append((label, new + comment))
    return mutants


# build and run

def build(arguments, folder, top, files):
    os.makedirs(folder, exist_ok=True)
    values = {"top": top, "folder": folder, "files": " ".join(shlex.quote(path) for path in files)}
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        for template in (arguments.build, arguments.compile):
            command = template.format(**values)
            handle.write("$ %s\n" % command)
            handle.flush()
            done = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
            if done.returncode:
                return None, log
    program = arguments.program.format(**values)
    return (program, log) if os.path.isfile(program) else (None, log)


def run_bench(program, words, log, timeout):
    """None for a pass, else why the run failed."""
    try:
        with open(log, "w") as handle:
            done = subprocess.run([program] + words, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout)
    except subprocess.TimeoutExpired:
        return "hung (no verdict after %.0f s)" % timeout
    with open(log, errors="replace") as handle:
        handle.seek(max(0, os.path.getsize(log) - TAIL_BYTES))
        output = handle.read()
    failed = re.search(r"BENCH FAIL.*", output)
    if failed:
        return failed.group().strip()[:160]
    if done.returncode:
        stop = re.search(r"%(?:Error|Fatal).*", output)
        return (stop.group() if stop else "exit code %d" % done.returncode)[:160]
    verdicts = [line.strip() for line in output.split("\n") if line.startswith("BENCH ")]
    if verdicts[-1:] != ["BENCH PASS"]:
        return "no BENCH PASS"
    return None


def main():
    arguments = parse_args()
    with open(arguments.design) as handle:
        design = json.load(handle)
    sources = [os.path.join(ROOT, path) for path in design["files"]]
    bench_files = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    models = [os.path.join(ROOT, path) for path in arguments.models.split()]
    period = design["clocks"][0]["period_ns"]
    extra = shlex.split(arguments.run_args) + ["+period_ns=%g" % period]
    runs = [(entry, shlex.split(entry) + extra) for entry in design["bench"]["plusargs"]
            if re.search(arguments.runs, entry)]
    if not runs:
        print("eco_mutants: no run of the bench matches %r" % arguments.runs)
        return 2
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)

    # mutants of every added line
    directions = port_directions(sources)
    mutants = []
    for path, added in sorted(added_lines(arguments.patch).items()):
        matches = [source for source in sources if source.endswith("/" + path)]
        if len(matches) != 1:
            print("eco_mutants: %s of the patch is not one source of the design" % path)
            return 2
        with open(matches[0]) as handle:
            lines = handle.read().split("\n")
        count = 0
        for number, text in added:
            if lines[number - 1] != text:
                print("eco_mutants: %s line %d differs from the patch; apply the patches first" % (path, number))
                return 2
            for label, new in line_mutants(lines, number, directions):
                mutants.append({"file": matches[0], "path": path, "line": number, "label": label, "text": new})
                count += 1
        print("eco_mutants: %s, %d added lines, %d mutants" % (path, len(added), count))
    if not mutants:
        print("eco_mutants: the patch adds no line that can be mutated")
        return 2
    print("eco_mutants: %d mutants, %d runs each at most: %s" % (len(mutants), len(runs),
                                                                 "; ".join(entry for entry, _ in runs)))

    # every run passes without a mutant
    base = os.path.join(arguments.out, "base")
    program, log = build(arguments, base, design["bench"]["top"], models + sources + bench_files)
    if program is None:
        print("eco_mutants: the bench does not build without a mutant; see %s" % log)
        return 2
    for index, (entry, words) in enumerate(runs):
        reason = run_bench(program, words, os.path.join(base, "run%d.log" % index), arguments.timeout)
        if reason:
            print("eco_mutants: without a mutant the run %s fails: %s" % (entry, reason))
            return 2
    print("eco_mutants: every run passes without a mutant")

    def judge(number):
        mutant = mutants[number]
        folder = os.path.join(arguments.out, "m%03d" % number)
        os.makedirs(folder)
        with open(mutant["file"]) as handle:
            lines = handle.read().split("\n")
        lines[mutant["line"] - 1] = mutant["text"]
        changed = os.path.join(folder, os.path.basename(mutant["file"]))
        with open(changed, "w") as handle:
            handle.write("\n".join(lines))
        files = models + [changed if source == mutant["file"] else source for source in sources] + bench_files
        program, log = build(arguments, os.path.join(folder, "obj"), design["bench"]["top"], files)
        if program is None:
            return "not built", "see %s" % log, ""
        for index, (entry, words) in enumerate(runs):
            reason = run_bench(program, words, os.path.join(folder, "run%d.log" % index), arguments.timeout)
            if reason:
                shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)
                return "caught", reason, entry
        shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)
        return "survived", "every run passes", ""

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
              for name in ("caught", "survived", "not built")}
    for number, mutant in enumerate(mutants):
        if verdicts[number][0] != "caught":
            print("%s: m%03d %s:%d %s: %s" % (verdicts[number][0].upper(), number, mutant["path"], mutant["line"],
                                              mutant["label"], mutant["text"].strip()))
    print("eco_mutants: %d mutants, %d caught, %d survived, %d not built; table in %s" % (
        len(mutants), counts["caught"], counts["survived"], counts["not built"],
        os.path.join(arguments.out, "mutants.csv")))
    return 0 if counts["caught"] == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
