#!/usr/bin/env python3
# ECO netlist edits

import argparse
import os
import re
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_logic  # noqa: E402

parser = argparse.ArgumentParser(description="Find the release 1.0 nets of the overrun counters and write the edits.")
parser.add_argument("--base", required=True, help="netlist of the release 1.0 database")
parser.add_argument("--probe", required=True, help="patched design synthesized with the block kept")
parser.add_argument("--block", required=True, help="the block synthesized alone")
parser.add_argument("--block-top", default="overrun_count")
parser.add_argument("--clock", default="clk_core")
parser.add_argument("--edits", help="edits to write")
parser.add_argument("--report", help="summary of the edits to write")
parser.add_argument("--check", help="instead of matching, compare this patched netlist with the patched design")
parser.add_argument("--work", required=True)
parser.add_argument("--words", type=int, default=32, help="random words of 64 patterns")
parser.add_argument("--guided", type=int, default=4, help="guided words for each address the edit changes")
parser.add_argument("--libs", nargs="+", required=True)
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)
started = time.time()


def ones(value):
    return int(sum(bin(int(word)).count("1") for word in value))


def compared_point(key):
    """Register inputs, memory inputs and outputs but scan_out, which the stitched chains drive."""
    if key.startswith("port:"):
        return not key.startswith("port:scan_out")
    return key.endswith("/D") or key.startswith("box:")


def say(text):
    print(f"eco_match: {text} ({time.time() - started:.0f} s)", flush=True)


# Registers of the reply words, and the read value bits that the edit changes
REPLY_WORD = re.compile(r"^u_pkt_ctrl\.reply_words\[(\d+)\]\[(\d+)\]\$")
READ_BITS = range(16)
VERSION_CLEARED = 16
VERSION_SET = 17

# Addresses at which the patched read value differs: ID (0), FLAGS (3) and OVERRUN (0x28 to 0x2B)
CHANGED_ADDRESSES = [0x0, 0x3, 0x28, 0x29, 0x2A, 0x2B]

# Splice cells
OR_CELL = "OR2x2_ASAP7_75t_R"
AND_CELL = "AND2x2_ASAP7_75t_R"
NAND_CELL = "NAND2x1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
AND4_CELL = "AND4x1_ASAP7_75t_R"

# Read the cells and the three netlists
library = eco_logic.Library(args.libs)
base = eco_logic.Design(eco_logic.read_verilog(args.check or args.base), "xfmr_engine", library)
say(f"{args.check or 'release 1.0'}: {len(base.gates)} gates, {len(base.registers)} registers")
probe_modules = eco_logic.read_verilog(args.probe)
probe = eco_logic.Design(probe_modules, "xfmr_engine", library)
say(f"patched design: {len(probe.gates)} gates, {len(probe.registers)} registers")
block_modules = eco_logic.read_verilog(args.block)
block = block_modules[args.block_top]

# Find the block in the patched design
placed = [name for name, (master, _) in probe.instances.items() if master == args.block_top]
if len(placed) != 1:
    sys.exit(f"eco_match: {len(placed)} instances of {args.block_top} in {args.probe}")
block_path = placed[0]
block_pins = {}
for pin, nets in probe.instances[block_path][1].items():
    for index, net in enumerate(nets):
        block_pins[f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin] = net
say(f"block {args.block_top} at {block_path}, {len(block_pins)} pin bits")

# Reply word registers of both designs, by bit
reply_words = {}
for name in base.registers:
    match = REPLY_WORD.match(name)
    if match:
        reply_words.setdefault(int(match.group(2)), []).append(name)
for bit in list(READ_BITS) + [VERSION_CLEARED, VERSION_SET]:
    missing = [name for name in reply_words.get(bit, []) if name not in probe.registers]
    if len(reply_words.get(bit, [])) != 15 or missing:
        sys.exit(f"eco_match: reply word bit {bit} has {len(reply_words.get(bit, []))} registers, {len(missing)} unpaired")

# Guide some patterns to the flag write and to reply words loaded at the changed addresses
patterns = eco_logic.Patterns(args.words, fixed={"port:scan_en": 0})
generator = np.random.default_rng(7)
address_pins = [block_pins[f"word_address[{bit}]"] for bit in range(32)]
guides = []
for solution in range(4 * args.guided):
    guides.append(("flag write", [(block_pins["flags_write"], 1)], []))
for address in CHANGED_ADDRESSES:
    for solution in range(args.guided):
        bit = int(generator.choice(list(READ_BITS) + [VERSION_CLEARED, VERSION_SET]))
        register = probe.registers[reply_words[bit][int(generator.integers(15))]]
        goals = [(net, (address >> index) & 1) for index, net in enumerate(address_pins)]
        guides.append((f"reply at {address:#x}", goals, [(register["pins"]["D"], register["state"])]))
if args.check:
    for name, register in probe.registers.items():
        if name.startswith(block_path + "."):
            guides.append((f"change of {name}", [], [(register["pins"]["D"], register["state"])]))
words = args.words
for index, (label, goals, differ) in enumerate(guides):
    assignment = eco_logic.justify(probe, goals, args.work, differ, spread=0.2, seed=index)
    if assignment is None:
        sys.exit(f"eco_match: no pattern reaches the {label}")
    patterns.guided.append((words, assignment))
    words += 1
patterns.words = words
say(f"{args.words} random and {len(guides)} guided words")

base_values = eco_logic.simulate(base, patterns)
probe_values = eco_logic.simulate(probe, patterns)
say("simulated both designs")

# Compare every register input, memory input and output
if args.check:
    compared = differing = 0
    for key, probe_net in sorted(probe.observed.items()):
        if key not in base.observed or not compared_point(key):
            continue
        compared += 1
        difference = base_values[base.observed[key]] ^ probe_values[probe_net]
        if difference.any():
            differing += 1
            if differing <= 10:
                say(f"{key} differs in {ones(difference)} patterns")
    unpaired = [key for key in probe.observed if key.endswith("/D") and key not in base.observed]
    for key in unpaired[:10]:
        say(f"{key} has no register in {args.check}")
    say(f"{compared} points compared on {64 * words} patterns, {differing} differ, {len(unpaired)} unpaired")
    sys.exit(1 if differing or unpaired or compared == 0 else 0)

# Sign every real net of release 1.0
signatures = {}
for net, name in enumerate(base.net_names):
    if name.startswith("state:") or net in base.constants:
        continue
    signatures.setdefault(base_values[net].tobytes(), []).append(net)


def matches(value):
    """Nets of release 1.0 that carry the value, as (cost, polarity, name, net): true first, then shallow."""
    found = []
    for polarity, wanted in (("true", value), ("complement", ~value)):
        for net in signatures.get(wanted.tobytes(), []):
            cost = base.level.get(net, 0) + (1 if polarity == "complement" else 0)
            found.append((cost, 0 if polarity == "true" else 1, base.net_names[net], net))
    return sorted(found)


edits = []
report = []
nets_made = set()


def new_net(name):
    if name not in nets_made:
        nets_made.add(name)
        edits.append(("net", name))
    return name


def new_cell(name, master, pins):
    edits.append(("cell", name, master))
    for pin, net in pins.items():
        edits.append(("connect", name, pin, net))


inverted = {}


def inverter_of(net_name, label):
    """Net that carries the complement of an existing net, through one new inverter."""
    if net_name not in inverted:
        output = new_net(f"eco_{label}_n")
        new_cell(f"eco_{label}_inv", INVERTER, {"A": net_name, "Y": output})
        inverted[net_name] = output
    return inverted[net_name]


def safe(text):
    return re.sub(r"\W", "_", text).strip("_")


# Find the release 1.0 net of each block input
port_nets = {}
report.append("Block inputs")
for port in block.ports:
    if block.directions.get(port) != "input":
        continue
    for bit_name in block.bits(port):
        if port == "clk":
            port_nets[bit_name] = args.clock
            report.append(f"  {bit_name:20s} {args.clock} (clock port)")
            continue
        value = probe_values[block_pins[bit_name]]
        count = ones(value)
        if count < 16 or count > 64 * words - 16:
            sys.exit(f"eco_match: {bit_name} is 1 in {count} of {64 * words} patterns, too few to match on")
        found = matches(value)
        if not found:
            sys.exit(f"eco_match: no release 1.0 net carries {bit_name}")
        cost, polarity, name, net = found[0]
        if polarity == 0:
            port_nets[bit_name] = name
            report.append(f"  {bit_name:20s} {name} ({len(found)} candidates, 1 in {count} of {64 * words})")
        else:
            port_nets[bit_name] = inverter_of(name, safe(bit_name))
            report.append(f"  {bit_name:20s} not {name} ({len(found)} candidates, 1 in {count} of {64 * words})")
say("matched the block inputs")

# Copy the block's cells under its path, so that the flip-flops keep the names of the whole synthesis
prefix = block_path + "."
block_nets = {}


def block_net(bit_name):
    if bit_name in port_nets:
        return port_nets[bit_name]
    if bit_name not in block_nets:
        block_nets[bit_name] = new_net(prefix + re.sub(r"\W", "_", bit_name))
    return block_nets[bit_name]


flops = logic = 0
for master, name, pins in block.instances:
    connections = {}
    for pin, bits in pins.items():
        if len(bits) != 1:
            sys.exit(f"eco_match: {name}/{pin} of the block has {len(bits)} bits")
        if bits[0].startswith("1'b"):
            sys.exit(f"eco_match: {name}/{pin} of the block is tied, which the edits do not handle")
        connections[pin] = block_net(bits[0])
    new_cell(prefix + name, master, connections)
    if library.cells[master]["state"] is not None:
        flops += 1
    else:
        logic += 1
if block.assigns:
    sys.exit("eco_match: the block netlist has assign statements, which the edits do not handle")
read_nets = {bit: block_net(f"read_value[{bit}]") for bit in READ_BITS}
say(f"block: {flops} flip-flops, {logic} other cells")

# Decode word address 0 from the complements of the address bits
address_low = []
report.append("Address complements for the version decode")
for bit in range(32):
    value = probe_values[block_pins[f"word_address[{bit}]"]]
    cost, polarity, name, net = matches(~value)[0]
    address_low.append(name if polarity == 0 else inverter_of(name, f"address_{bit}"))
    report.append(f"  word_address[{bit}] low: {'' if polarity == 0 else 'not '}{name}")
groups = []
for group in range(8):
    output = new_net(f"eco_id_{group}")
    new_cell(f"eco_id_and_{group}", AND4_CELL, dict(zip("ABCD", address_low[4 * group:4 * group + 4])) | {"Y": output})
    groups.append(output)
halves = []
for half in range(2):
    output = new_net(f"eco_id_half_{half}")
    new_cell(f"eco_id_and_half_{half}", AND4_CELL, dict(zip("ABCD", groups[4 * half:4 * half + 4])) | {"Y": output})
    halves.append(output)
id_value = ~np.bitwise_or.reduce([probe_values[block_pins[f"word_address[{bit}]"]] for bit in range(32)])
id_nets = {}


def id_net(polarity):
    if polarity not in id_nets:
        output = new_net("eco_id" if polarity else "eco_id_n")
        new_cell("eco_id_and" if polarity else "eco_id_nand", AND_CELL if polarity else NAND_CELL,
                 {"A": halves[0], "B": halves[1], "Y": output})
        id_nets[polarity] = output
    return id_nets[polarity]


# Splice each changed bit where it feeds all fifteen reply words
compared = {}
for key, net in base.observed.items():
    if key in probe.observed and compared_point(key):
        compared[key] = (net, probe.observed[key])


def splice_works(bit, candidate, form, extra_value, cones):
    """Simulate release 1.0 with the candidate net changed for its loads in the reply cones."""
    loads = base.loads.get(candidate, [])
    instances = {base.gates[gate][3] for gate in loads if base.gates[gate][0] in cones}
    moved = [gate for gate in loads if base.gates[gate][3] in instances]
    if not moved:
        return None
    values = np.concatenate([base_values, np.zeros((1, words), dtype=np.uint64)])
    spliced = len(base_values)
    old = base_values[candidate]
    values[spliced] = (old | extra_value) if form == "or" else (old & ~extra_value)
    gates = base.fanout_gates([candidate])
    values = eco_logic.resimulate(base, values, gates, {gate: {candidate: spliced} for gate in moved})
    changed = {base.gates[gate][0] for gate in gates}
    for key, (base_net, probe_net) in compared.items():
        if base_net in changed and not np.array_equal(values[base_net], probe_values[probe_net]):
            return None
    for name in reply_words[bit]:
        if not np.array_equal(values[base.registers[name]["pins"]["D"]], probe_values[probe.registers[name]["pins"]["D"]]):
            return None
    return moved


report.append("Read path splices")
for bit in list(READ_BITS) + [VERSION_CLEARED, VERSION_SET]:
    d_nets = [base.registers[name]["pins"]["D"] for name in reply_words[bit]]
    differing = sum(ones(base_values[base.registers[name]["pins"]["D"]] ^ probe_values[probe.registers[name]["pins"]["D"]])
                    for name in reply_words[bit])
    if differing == 0:
        sys.exit(f"eco_match: no pattern tells the reply words of bit {bit} of 1.0 from 1.1")
    cones = [base.fanin([net]) for net in d_nets]
    common = set.intersection(*cones)
    union = set.union(*cones)
    candidates = sorted((net for net in common if base.driver.get(net, ("none",))[0] == "gate"),
                        key=lambda net: (-base.level[net], base.net_names[net]))
    if bit in READ_BITS:
        extra_value = probe_values[block_pins[f"read_value[{bit}]"]]
        forms = [("or", "true"), ("and_not", "complement")]
    elif bit == VERSION_CLEARED:
        extra_value = id_value
        forms = [("and_not", "true"), ("or", "complement")]
    else:
        extra_value = id_value
        forms = [("or", "true"), ("and_not", "complement")]
    chosen = None
    for candidate in candidates:
        for form, polarity in forms:
            moved = splice_works(bit, candidate, form, extra_value, union)
            if moved:
                chosen = (candidate, form, polarity, moved)
                break
        if chosen:
            break
    if chosen is None:
        sys.exit(f"eco_match: no single net of bit {bit} takes the splice ({len(candidates)} tried)")
    candidate, form, polarity, moved = chosen
    name = base.net_names[candidate]
    output = new_net(f"eco_read_{bit}")
    if bit in READ_BITS:
        other = read_nets[bit] if form == "or" else inverter_of(read_nets[bit], f"read_{bit}")
    else:
        other = id_net(form == "or")
    new_cell(f"eco_read_{'or' if form == 'or' else 'and'}_{bit}", OR_CELL if form == "or" else AND_CELL,
             {"A": name, "B": other, "Y": output})
    pins = sorted({(base.gates[gate][3], pin) for gate in moved
                   for pin, net in base.gates[gate][2].items() if net == candidate})
    for instance, pin in pins:
        edits.append(("move", instance, pin, name, output))
    report.append(f"  bit {bit:2d}: {name} ({polarity}, level {base.level[candidate]}), {form.replace('_', ' ')} "
                  f"{'read_value' if bit in READ_BITS else 'the ID decode'}, {len(pins)} of "
                  f"{len(base.loads.get(candidate, []))} loads moved, {differing} patterns tell 1.0 from 1.1")
    say(f"bit {bit}: {name}, {len(pins)} loads moved")

# Write the edits and the summary
with open(args.edits, "w") as handle:
    for edit in edits:
        handle.write(" ".join(edit) + "\n")
cells = [edit for edit in edits if edit[0] == "cell"]
kinds = {}
for _, name, master in cells:
    group = "block" if name.startswith(prefix) else "splice"
    if library.cells[master]["state"] is not None:
        kind = "flip-flops"
    elif master.startswith("INV"):
        kind = "inverters"
    elif master.startswith(("BUF", "HB")):
        kind = "buffers"
    else:
        kind = "logic"
    kinds.setdefault(group, {"flip-flops": 0, "logic": 0, "inverters": 0, "buffers": 0})[kind] += 1
loaded = sorted({edit[3] for edit in edits if edit[0] == "connect" and edit[3] not in nets_made})
unloaded = sorted({edit[3] for edit in edits if edit[0] == "move"})
summary = [f"cells added: {len(cells)}"]
summary += [f"  {group} cells: " + ", ".join(f"{count} {kind}" for kind, count in counts.items())
            for group, counts in sorted(kinds.items())]
existing = set(loaded) | set(unloaded)
summary += [f"nets touched: {len(nets_made) + len(existing)} ({len(nets_made)} new, {len(existing)} existing, "
            f"of which {len(unloaded)} had loads moved to a splice)",
            f"patterns: {64 * words} ({args.words} random and {len(guides)} guided words)"]
report += ["Existing nets with new loads"] + [f"  {name}" for name in loaded]
report += ["Existing nets with loads moved to a splice"] + [f"  {name}" for name in unloaded]
with open(args.report, "w") as handle:
    handle.write("\n".join(summary + [""] + report) + "\n")
for line in summary:
    say(line)
