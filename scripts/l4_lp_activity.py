#!/usr/bin/env python3
# Net activity of a SAIF file

import argparse
import re
import sys

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
TOKEN = re.compile(r"\(|\)|[^\s()]+")
NET_ENTRY = re.compile(r"^\((\S+)((?:\s+\(\w+\s+\d+\))+)\)$")
FIELD = re.compile(r"\((\w+)\s+(\d+)\)")


def fail(message):
    print(f"l4_lp_activity: FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser(description="Write the activity of every net in one scope of a SAIF file.")
    parser.add_argument("saif")
    parser.add_argument("scope", help="instance path, for example xfmr_tb/dut")
    parser.add_argument("table", help="output: net, transitions per second, share of time high, toggles, ticks high, ticks X")
    parser.add_argument("--min-nets", type=int, default=1000)
    parser.add_argument("--span-ticks", type=int,
                        help="the span that the run was asked to record, when its stop left the file's duration short")
    args = parser.parse_args()

    try:
        with open(args.saif, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(error)
    print(f"l4_lp_activity: reading {args.saif}, {len(lines)} lines")

    # Read the header
    tick = duration = None
    for line in lines[:40]:
        match = re.match(r"^\(TIMESCALE\s+(\d+)\s*(\w+)\)$", line.strip())
        if match:
            if match.group(2) not in UNITS:
                fail(f"unknown time unit in '{line.strip()}'")
            tick = int(match.group(1)) * UNITS[match.group(2)]
        match = re.match(r"^\(DURATION\s+(\d+)\)$", line.strip())
        if match:
            duration = int(match.group(1))
    if tick is None or not duration:
        fail(f"{args.saif} has no TIMESCALE or no DURATION")

    # Find the scope's own NET block
    wanted = args.scope.split("/")
    groups = []
    nets = {}
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if line.startswith("(INSTANCE "):
            groups.append(line.split(None, 1)[1])
        elif line in ("(NET", "(SAIFILE"):
            groups.append(line)
        elif line == ")":
            if not groups:
                fail(f"{args.saif}:{number}: a bracket closes nothing")
            groups.pop()
        elif groups and groups[-1] == "(NET" and groups[1:-1] == wanted:
            match = NET_ENTRY.match(line)
            if not match:
                fail(f"{args.saif}:{number}: cannot read '{line[:80]}'")
            fields = dict((key, int(value)) for key, value in FIELD.findall(match.group(2)))
            if not {"T0", "T1", "TC"} <= set(fields):
                fail(f"{args.saif}:{number}: no T0, T1 or TC in '{line[:80]}'")
            nets[unescape(match.group(1))] = fields
        elif line.startswith("(") and not line.endswith(")"):
            fail(f"{args.saif}:{number}: cannot read '{line[:80]}'")
    if len(nets) < args.min_nets:
        fail(f"{len(nets)} nets in scope {args.scope} of {args.saif}, fewer than {args.min_nets}")

    # A run stopped at a time ends at its last event before that time, so its file can be short of the span.
    if args.span_ticks is not None:
        if not 0 <= args.span_ticks - duration <= args.span_ticks // 1000:
            fail(f"the file spans {duration} ticks, too far from the {args.span_ticks} asked for")
        duration = args.span_ticks
    seconds = duration * tick
    with open(args.table, "w", encoding="utf-8") as table:
        table.write(f"# duration_s {seconds:.6e} ticks {duration} tick_s {tick:.3e}\n")
        table.write("net\tdensity\tduty\ttoggles\thigh\tx\n")
        for name in sorted(nets):
            fields = nets[name]
            known = fields["T0"] + fields["T1"]
            duty = fields["T1"] / known if known else 0.0
            table.write(f"{name}\t{fields['TC'] / seconds:.6e}\t{duty:.6f}\t{fields['TC']}\t{fields['T1']}\t{fields.get('TX', 0)}\n")
    unknown = sum(1 for fields in nets.values() if fields.get("TX", 0) > 0)
    print(f"l4_lp_activity: {len(nets)} nets over {seconds * 1e9:.3f} ns, {unknown} of them X for a while, in {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
