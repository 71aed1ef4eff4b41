# Cell units of a flat netlist

import argparse
import collections
import re
import sys

# Units, and the cells that belong to none
SUB_UNITS = ["u_lane_xbar.u_recip"]
CLOCK_NAME = re.compile(r"^(clkbuf_|memory_clock_buffer_)")
REPAIR_NAME = re.compile(r"^(rebuffer|hold|load_slew|port_buffer_?)\d+$")
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP"}
BUFFER_MASTER = re.compile(r"^(BUF|INV)x")

# Clock and scan pins and ports, which cast no vote
QUIET_PINS = {"CLK", "SE", "clk", "rclk", "wclk"}
CLOCK_PORTS = ["clk_core", "clk_link"]
SCAN_PORTS = ["scan_en"]
SCAN_INPUT = re.compile(r"^scan_in\[\d+\]$")

RULE = """Give every cell of a flat netlist a unit and write the table
instance, master, unit and rule. A cell named inside a unit (u_link_port.*,
g_lane[1].*) takes that unit, and u_lane_xbar.u_recip counts as a unit of its
own. Buffers reached from the clock ports and the clkbuf_* and
memory_clock_buffer_* cells are marked clock. Buffers of the scan enable tree,
buffers on the scan ports and buffers that feed only scan inputs are marked
scan. Every other cell takes the unit that most of the cells on its
output nets carry, counted once a cell over data pins, and this is repeated
until no cell changes. A cell that still has no unit then takes the unit that
most of its drivers carry, and the pass over the loads runs again. Repair
buffers (hold, rebuffer, load_slew, port_buffer) take a unit in the same way
and keep the rule repair. A tie goes to the unit first in name order. Filler
and tap cells are left out."""

Graph = collections.namedtuple("Graph", "masters drivers_of loads_of inputs_of outputs_of")

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_masters(lef_files):
    masters = {}
    for path in lef_files:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"class": "", "pins": {}}
                elif words[0] == "CLASS" and master and not pin:
                    masters[master]["class"] = " ".join(words[1:])
                elif words[0] == "PIN" and master:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and master and pin:
                    masters[master]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return masters


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    return [net.strip() for net in expression.split(",") if net.strip()]


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]

    cells = {}
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire"):
            continue
        master, name, connections = match.groups()
        pins = [(pin, split_nets(nets)) for pin, nets in CONNECTION.findall(connections)]
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def unit_of_name(name):
    for unit in SUB_UNITS:
        if name.startswith(unit + "."):
            return unit
    return name.split(".")[0]


def majority(units):
    counts = collections.Counter(units)
    if not counts:
        return None
    # Break a tie by name, so that a rerun gives the same table
    return min(counts, key=lambda unit: (-counts[unit], unit))


def buffer_tree(start_nets, graph, forward=True):
    found = set()
    nets = list(start_nets)
    while nets:
        net = nets.pop()
        if forward:
            neighbours = graph.loads_of.get(net, [])
        else:
            neighbours = [graph.drivers_of[net]] if net in graph.drivers_of else []
        for name in neighbours:
            if name in found or not BUFFER_MASTER.match(graph.masters[name]):
                continue
            # Walk back only through a buffer that feeds nothing but the tree
            if not forward and any(load not in found for out in graph.outputs_of[name] for load in graph.loads_of[out]):
                continue
            found.add(name)
            nets.extend(graph.outputs_of[name] if forward else graph.inputs_of[name])
    return found


def main():
    parser = argparse.ArgumentParser(description=RULE)
    parser.add_argument("netlist")
    parser.add_argument("table")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--min-named", type=int, default=1000,
                        help="fail when fewer cells than this carry a unit in their name")
    args = parser.parse_args()

    print(f"cell_units: reading {args.netlist}")
    masters = read_masters(args.lef)
    cells = read_netlist(args.netlist)

    # Connect pins to nets
    graph = Graph({name: master for name, (master, _) in cells.items()}, {},
                  collections.defaultdict(list), collections.defaultdict(list), collections.defaultdict(list))
    drivers_of, loads_of, inputs_of, outputs_of = graph.drivers_of, graph.loads_of, graph.inputs_of, graph.outputs_of
    physical = set()
    scan_hops = set()
    for name, (master, pins) in cells.items():
        if master not in masters:
            print(f"cell_units: FAIL, no LEF view of {master} ({name})")
            return 1
        if masters[master]["class"] in PHYSICAL_CLASSES:
            physical.add(name)
            continue
        for pin, nets in pins:
            direction = masters[master]["pins"].get(pin)
            if direction is None:
                print(f"cell_units: FAIL, {master} has no pin {pin} ({name})")
                return 1
            for net in nets:
                if direction == "OUTPUT":
                    drivers_of[net] = name
                    outputs_of[name].append(net)
                elif pin == "SI":
                    scan_hops.add(net)
                elif pin not in QUIET_PINS:
                    loads_of[net].append(name)
                    inputs_of[name].append(net)
    logic = [name for name in cells if name not in physical]
    print(f"cell_units: {len(logic)} cells, {len(physical)} filler and tap cells left out")

    # Sort out the clock tree, the scan enable tree and the repair buffers
    rule = {}
    unit = {}
    scan_inputs = sorted(net for net in loads_of if SCAN_INPUT.match(net))
    clock = buffer_tree(CLOCK_PORTS, graph)
    scan = buffer_tree(SCAN_PORTS + scan_inputs, graph)
    scan_outputs = [net for net in drivers_of if net.startswith("scan_out[")]
    scan_only = sorted(net for net in scan_hops if not loads_of.get(net))
    scan |= buffer_tree(scan_outputs + scan_only, graph, forward=False)
    for name in logic:
        if CLOCK_NAME.match(name) or name in clock:
            rule[name], unit[name] = "clock", "clock"
        elif name in scan:
            rule[name], unit[name] = "scan", "scan"
        elif REPAIR_NAME.match(name):
            rule[name] = "repair"
        elif "." in name:
            rule[name], unit[name] = "name", unit_of_name(name)

    named = sum(1 for name in rule if rule[name] == "name")
    print(f"cell_units: {named} cells named in a unit, {len(clock)} clock, {len(scan)} scan")
    if named < args.min_named:
        print(f"cell_units: FAIL, only {named} cells carry a unit in their name")
        return 1

    # Spread the units over the nets, loads first, then drivers
    neutral = {"clock", "scan"}
    loads = {name: {load for net in outputs_of[name] for load in loads_of[net]} for name in logic}
    drivers = {name: {drivers_of[net] for net in inputs_of[name] if net in drivers_of} for name in logic}
    pending = [name for name in logic if name not in unit]
    steps = 0
    while pending:
        spread = {}
        for source, how in ((loads, "load"), (drivers, "driver")):
            for name in pending:
                vote = majority(unit[other] for other in source[name]
                                if other in unit and unit[other] not in neutral)
                if vote:
                    spread[name] = (vote, how)
            if spread:
                break
        if not spread:
            break
        steps += 1
        for name, (vote, how) in spread.items():
            unit[name] = vote
            rule.setdefault(name, how)
        pending = [name for name in pending if name not in unit]
    print(f"cell_units: spread in {steps} steps, {len(pending)} cells left without a unit")

    # Write the table
    with open(args.table, "w") as table:
        table.write("# instance master unit rule\n")
        for name in sorted(logic):
            table.write(f"{name} {cells[name][0]} {unit.get(name, 'none')} {rule.get(name, 'none')}\n")

    # Report the count of each unit
    counts = collections.Counter()
    for name in logic:
        key = unit.get(name, "none")
        counts[(key, rule.get(name, "none"))] += 1
    units = sorted({key for key, _ in counts})
    print(f"cell_units: {'unit':<22} {'name':>7} {'load':>7} {'driver':>7} {'repair':>7} {'total':>7}")
    for key in units:
        row = [counts[(key, how)] for how in ("name", "load", "driver", "repair")]
        total = sum(count for (other, _), count in counts.items() if other == key)
        print(f"cell_units: {key:<22} {row[0]:>7} {row[1]:>7} {row[2]:>7} {row[3]:>7} {total:>7}")
    print(f"cell_units: {args.table}, {len(logic)} cells")
    return 0


sys.exit(main())
