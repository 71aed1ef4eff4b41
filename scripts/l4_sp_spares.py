#!/usr/bin/env python3
# Spare-cell report

import argparse
import collections
import os
import re
import sys

import numpy

NAME = "l4_sp_spares"

# Cells of an island and their masters
CELLS = {
    "u_tie_lo": "TIELOx1_ASAP7_75t_R",
    "u_tie_hi": "TIEHIx1_ASAP7_75t_R",
    "u_flop_a": "SDFHx1_ASAP7_75t_R",
    "u_flop_b": "SDFHx1_ASAP7_75t_R",
    "u_inv_a": "INVx1_ASAP7_75t_R",
    "u_inv_b": "INVx1_ASAP7_75t_R",
    "u_buf": "BUFx2_ASAP7_75t_R",
    "u_nand_a": "NAND2x1_ASAP7_75t_R",
    "u_nand_b": "NAND2x1_ASAP7_75t_R",
    "u_nor_a": "NOR2x1_ASAP7_75t_R",
    "u_nor_b": "NOR2x1_ASAP7_75t_R",
    "u_aoi": "AOI22x1_ASAP7_75t_R",
    "u_oai": "OAI22x1_ASAP7_75t_R",
    "u_xor": "XOR2x1_ASAP7_75t_R",
    "u_ao": "AO21x1_ASAP7_75t_R",
}
TIES = ("u_tie_lo", "u_tie_hi")
FLOPS = ("u_flop_a", "u_flop_b")
GATES = tuple(cell for cell in CELLS if cell not in TIES + FLOPS)
SPARE_NAME = re.compile(r"^u_spares\.(u_island_\d+)\.(\w+)$")

# Cells that a trace may pass through
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV)")
# Timing repair puts inverter pairs on scan paths too
SCAN_CELL = re.compile(r"^(BUF|HB[0-9]|INV)")
# The scan enable tree of release 2.2 is built of inverter pairs, so SE may pass an even count of inverters.
ENABLE_CELL = re.compile(r"^(BUF|HB[0-9]|INV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE_CELL = re.compile(r"^TIE")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_PORTS = ("clk_core", "clk_link")
SCAN_ENABLE = "scan_en"
SCAN_IN = re.compile(r"^scan_in\[\d+\]$")
SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")
PORT = "PIN"

SAMPLE_STEP = 1.0
DEFAULT_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef",
                "fakeregfile_64x64.lef", "fakeregfile_128x64.lef"]


class ReadError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, good, text):
        if good:
            self.passed += 1
        else:
            self.failed += 1
        say(f"{'PASS' if good else 'FAIL'} {text}")
        return good

    def fail(self, text):
        return self.check(False, text)


def open_text(path):
    try:
        return open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")


# Read the LEF views

class Library:
    def __init__(self, paths):
        self.sizes = {}
        self.pins = {}
        self.sites = {}
        for path in paths:
            self.read(path)
        if not self.sizes:
            raise ReadError("no MACRO in the LEF files")

    def read(self, path):
        macro = pin = site = None
        with open_text(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    self.pins[macro] = {}
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if pin is not None:
                        continue
                    if macro is not None:
                        self.sizes[macro] = size
                    elif site is not None:
                        self.sites[site] = size
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                    self.pins[macro][pin] = ["INPUT", "SIGNAL"]
                elif words[0] == "DIRECTION" and pin is not None:
                    self.pins[macro][pin][0] = words[1]
                elif words[0] == "USE" and pin is not None:
                    self.pins[macro][pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
                    elif words[1] == site:
                        site = None

    def direction(self, master, pin):
        try:
            return self.pins[master][pin][0]
        except KeyError:
            raise ReadError(f"{master} has no pin {pin} in the LEF files")

    def inputs(self, master):
        return [pin for pin, (direction, use) in self.pins[master].items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self, master):
        return [pin for pin, (direction, _) in self.pins[master].items() if direction == "OUTPUT"]


# Hold the connections of a DEF or netlist

class Design:
    def __init__(self, source):
        self.source = source
        self.masters = {}
        self.places = {}
        self.nets = {}
        self.pin_nets = {}
        self.port_directions = {}
        self.units = None
        self.rows = []
        self.assigned = set()

    def connect(self, net, instance, pin):
        key = (instance, pin)
        if self.pin_nets.get(key, net) != net:
            raise ReadError(f"{self.source}: {instance} {pin} is on both {self.pin_nets[key]} and {net}")
        self.pin_nets[key] = net
        self.nets.setdefault(net, []).append(key)

    def spares(self):
        return sorted(name for name in self.masters if name.startswith("u_spares."))


def unescape(name):
    return name.replace("\\", "")


def statement_words(lines):
    return " ".join(lines).replace(";", " ; ").split()


def read_def(path, keep_rows=True):
    design = Design(path)
    declared = {}
    counted = collections.Counter()
    section = None
    lines = []
    in_routing = False
    net = None
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)|(\+)|(;)")
    with open_text(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    design.units = int(words[3])
                elif words[0] == "ROW" and keep_rows:
                    design.rows.append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] in ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "GROUPS", "REGIONS",
                                  "FILLS", "SCANCHAINS", "STYLES", "PROPERTYDEFINITIONS"):
                    section = "skip"
                continue

            # Skip the routing of a net
            stripped = line.strip()
            if section == "NETS" and in_routing:
                if stripped.endswith(";"):
                    in_routing = False
                continue
            if stripped.startswith("END "):
                if section != "skip" and stripped.split()[1] != section:
                    raise ReadError(f"{path}: {stripped} inside {section}")
                section = None
                continue
            if section == "skip" or not stripped:
                continue

            # Take a net's connections up to its first option
            if section == "NETS":
                if stripped.startswith("- "):
                    net = unescape(stripped.split()[1])
                    counted["NETS"] += 1
                    design.nets.setdefault(net, [])
                    stripped = stripped[2:].lstrip()[len(stripped.split()[1]):]
                elif net is None:
                    raise ReadError(f"{path}: cannot read '{stripped[:80]}' in NETS")
                for instance, pin, plus, end in connection.findall(stripped):
                    if plus:
                        in_routing = not stripped.endswith(";")
                        net = None
                        break
                    if end:
                        net = None
                        break
                    if instance == "*":
                        continue
                    design.connect(net, PORT if instance == "PIN" else unescape(instance), unescape(pin))
                continue

            # Gather a component or pin statement up to its semicolon
            lines.append(stripped)
            if not stripped.endswith(";"):
                continue
            words = statement_words(lines)
            lines = []
            if words[0] != "-" or len(words) < 3:
                raise ReadError(f"{path}: cannot read '{' '.join(words)[:80]}' in {section}")
            counted[section] += 1
            name = unescape(words[1])
            if section == "COMPONENTS":
                design.masters[name] = words[2]
                if name.startswith("u_spares."):
                    design.places[name] = placement(words, path)
            elif section == "PINS":
                if "DIRECTION" in words:
                    design.port_directions[name] = words[words.index("DIRECTION") + 1]

    # Check the sections against their headers
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise ReadError(f"{path} has no {section} section")
    for section, count in declared.items():
        if counted[section] != count:
            raise ReadError(f"{path}: {section} declares {count} and holds {counted[section]}")
    if design.units is None:
        raise ReadError(f"{path} has no UNITS DISTANCE MICRONS")
    for instance, pin in design.pin_nets:
        if instance != PORT and instance not in design.masters:
            raise ReadError(f"{path}: net {design.pin_nets[(instance, pin)]} names {instance}, which is no component")
    return design


def placement(words, path):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER", "FIRM"):
            try:
                return word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
            except (IndexError, ValueError):
                raise ReadError(f"{path}: cannot read the place of {words[1]}")
        if word == "UNPLACED":
            return word, None, None, None
    return "UNPLACED", None, None, None


# Read a flat Verilog netlist

def read_netlist(path):
    design = Design(path)
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    if text.count("endmodule") != 1:
        raise ReadError(f"{path} does not hold exactly one module")
    header_end = text.find(");", text.find("module"))
    if header_end < 0:
        raise ReadError(f"{path}: cannot find the module header")
    body = text[header_end + 2:text.rindex("endmodule")]

    # Read ports bit by bit, and cells with their connections
    instance_statement = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin_connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] == "wire":
            continue
        if words[0] in ("input", "output", "inout"):
            bits = None
            for word in words[1:]:
                match = re.match(r"\[(\d+):(\d+)\]$", word)
                if match:
                    low, high = sorted(int(value) for value in match.groups())
                    bits = range(low, high + 1)
                    continue
                for port in word.split(","):
                    if not port:
                        continue
                    names = [f"{port}[{bit}]" for bit in bits] if bits else [port]
                    for name in names:
                        design.port_directions[name] = words[0].upper()
            continue
        if words[0] == "assign":
            design.assigned.update(unescape(word) for word in words[1:] if word not in ("=",))
            continue
        match = instance_statement.match(statement)
        if not match:
            raise ReadError(f"{path}: cannot read '{statement.strip()[:80]}'")
        master, name, connections = match.groups()
        name = unescape(name)
        design.masters[name] = master
        for pin, net in pin_connection.findall(connections):
            if net:
                design.connect(unescape(net), name, pin)

    # Put each port on the net of its own name
    for port in design.port_directions:
        design.connect(port, PORT, port)
    if not design.masters:
        raise ReadError(f"{path} has no cells")
    return design


# Read the island and region tables

def read_table(path, columns, what):
    rows = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != columns:
                raise ReadError(f"{path}:{number}: {what} needs {columns} fields")
            rows.append(fields)
    if not rows:
        raise ReadError(f"{path} lists no {what}")
    return rows


def read_regions(path):
    regions = []
    for fields in read_table(path, 7, "region"):
        try:
            reach = float(fields[1])
            box = tuple(float(value) for value in fields[3:7])
        except ValueError:
            raise ReadError(f"{path}: cannot read region {fields[0]}")
        regions.append((fields[0], reach, fields[2].split(","), box))
    return regions


def read_islands(path, regions):
    islands = {}
    names = {region[0] for region in regions}
    for island, region, x, y, clock_a, clock_b in read_table(path, 6, "island"):
        if region not in names or clock_a not in CLOCK_PORTS or clock_b not in CLOCK_PORTS:
            raise ReadError(f"{path}: {island} has an unknown region or clock")
        islands[island] = (region, float(x), float(y), {"u_flop_a": clock_a, "u_flop_b": clock_b})
    return islands


def region_index(regions, x, y):
    for index, (_, _, _, (x0, y0, x1, y1)) in enumerate(regions):
        if x0 <= x < x1 and y0 <= y < y1:
            return index
    return len(regions) - 1


# Trace through buffers and inverters

class Tracer:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.visited = set()

    def drivers(self, net):
        found = []
        for instance, pin in self.design.nets.get(net, ()):
            if instance == PORT:
                if self.design.port_directions.get(pin) == "INPUT":
                    found.append((PORT, pin))
            elif self.library.direction(self.design.masters[instance], pin) == "OUTPUT":
                found.append((instance, pin))
        return found

    def loads(self, net):
        found = []
        for instance, pin in self.design.nets.get(net, ()):
            if instance == PORT:
                if self.design.port_directions.get(pin) == "OUTPUT":
                    found.append((PORT, pin))
            elif self.library.direction(self.design.masters[instance], pin) != "OUTPUT":
                found.append((instance, pin))
        return found

    # Return the first driver that is not passable, the cells passed and their inversions
    def back(self, instance, pin, passable):
        cells = []
        inversions = 0
        net = self.design.pin_nets.get((instance, pin))
        while net is not None:
            self.visited.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return ("undriven" if not drivers else "driven more than once", net), cells, inversions
            driver = drivers[0]
            if driver[0] == PORT:
                return driver, cells, inversions
            master = self.design.masters[driver[0]]
            inputs = self.library.inputs(master)
            if not passable.match(master) or len(inputs) != 1 or len(cells) > 64:
                return driver, cells, inversions
            cells.append(driver[0])
            inversions += bool(INVERTER.match(master))
            net = self.design.pin_nets.get((driver[0], inputs[0]))
        return ("open", None), cells, inversions

    # Return the loads reached through passable cells
    def forward(self, instance, pin, passable):
        reached = []
        net = self.design.pin_nets.get((instance, pin))
        nets = [net] if net is not None else []
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            self.visited.add(net)
            for load in self.loads(net):
                master = self.design.masters.get(load[0], "")
                outputs = self.library.outputs(master) if load[0] != PORT else []
                if load[0] != PORT and passable.match(master) and len(outputs) == 1:
                    following = self.design.pin_nets.get((load[0], outputs[0]))
                    if following is not None:
                        nets.append(following)
                    continue
                reached.append(load)
        return reached


def root_text(design, root):
    if root[0] == PORT:
        return f"port {root[1]}"
    if root[0] in ("undriven", "driven more than once", "open"):
        return f"{root[0]} net {root[1]}" if root[1] else "an open pin"
    return f"{design.masters[root[0]]} {root[0]} {root[1]}"


# Report by section

def spare_inventory(design, library, islands, regions, tally):
    say("-- spares by master and region")
    spares = design.spares()
    if not spares:
        raise ReadError(f"no spare cell (u_spares.*) in {design.source}")

    # Check every master against the LEF views
    unknown = collections.Counter(master for master in design.masters.values() if master not in library.sizes)
    for master, count in sorted(unknown.items()):
        tally.fail(f"{count} cells of master {master}, which no LEF file holds")

    # Sort the spare cells into islands
    found = collections.defaultdict(dict)
    for name in spares:
        match = SPARE_NAME.match(name)
        master = design.masters[name]
        if not match or match.group(2) not in CELLS:
            tally.fail(f"{name} ({master}) is no cell of a spare island")
            continue
        island, cell = match.groups()
        if master != CELLS[cell]:
            tally.fail(f"{name} is {master}, not {CELLS[cell]}")
            continue
        found[island][cell] = name

    def centre(name):
        _, x, y, orient = design.places[name]
        width, height = library.sizes[design.masters[name]]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / design.units + width / 2, y / design.units + height / 2

    # Count cells and area by master and region
    by_master = collections.Counter()
    by_region = collections.Counter()
    area_master = collections.Counter()
    area_region = collections.Counter()
    for cells in found.values():
        for name in cells.values():
            master = design.masters[name]
            width, height = library.sizes[master]
            region = regions[region_index(regions, *centre(name))][0] if design.places[name][1] is not None \
                else "unplaced"
            by_master[master] += 1
            by_region[region] += 1
            area_master[master] += width * height
            area_region[region] += width * height
    say(f"{'master':<24} {'cells':>6} {'area_um2':>9}")
    for master in sorted(by_master):
        say(f"{master:<24} {by_master[master]:>6} {area_master[master]:>9.3f}")
    say(f"{'region':<24} {'cells':>6} {'area_um2':>9}")
    for region in [region[0] for region in regions] + ["unplaced"]:
        if by_region[region]:
            say(f"{region:<24} {by_region[region]:>6} {area_region[region]:>9.3f}")
    say(f"{'total':<24} {sum(by_master.values()):>6} {sum(area_master.values()):>9.3f}")

    # Match the islands against the table
    complete = 0
    for island in sorted(set(islands) | set(found)):
        if island not in islands:
            tally.fail(f"{island} is in the DEF but not in the island table")
            continue
        if island not in found:
            tally.fail(f"{island} of the table has no cell in the DEF")
            continue
        missing = [cell for cell in CELLS if cell not in found[island]]
        if missing:
            tally.fail(f"{island} lacks {' '.join(missing)}")
            continue
        complete += 1
    tally.check(complete == len(islands) == len(found),
                f"{complete} of the table's {len(islands)} islands found whole in the DEF, {len(found)} in the DEF")

    unplaced = [name for cells in found.values() for name in cells.values() if design.places[name][1] is None]
    if unplaced:
        tally.fail(f"{len(unplaced)} spare cells are unplaced, the first {unplaced[0]}")
    # Measure how far the islands' stage moved each island
    shifts = []
    for island, cells in found.items():
        if island in islands and all(design.places[name][1] is not None for name in cells.values()):
            x = min(design.places[name][1] for name in cells.values()) / design.units
            y = min(design.places[name][2] for name in cells.values()) / design.units
            shifts.append((abs(x - islands[island][1]) + abs(y - islands[island][2]), island))
    if shifts:
        shift, island = max(shifts)
        say(f"largest shift of an island's corner from the table: {shift:.3f} um ({island})")
    return found, centre


def tie_check(design, tracer, found, tally, listed=frozenset()):
    say("-- gate inputs and flip-flop D on their island's ties" + (", but for the pins in use" if listed else ""))
    checked = 0
    bad = 0
    for island in sorted(found):
        cells = found[island]
        ties = {cells[tie]: tie for tie in TIES if tie in cells}
        pins = [(cells[cell], pin, TIES) for cell in GATES if cell in cells
                for pin in tracer.library.inputs(CELLS[cell])]
        pins += [(cells[cell], "D", ("u_tie_lo",)) for cell in FLOPS if cell in cells]
        pins = [(name, pin, allowed) for name, pin, allowed in pins if (name, pin) not in listed]
        for name, pin, allowed in pins:
            checked += 1
            net = design.pin_nets.get((name, pin))
            if net is None:
                tally.fail(f"{name} {pin} is on no net")
                bad += 1
                continue
            tracer.visited.add(net)
            drivers = tracer.drivers(net)
            tie = ties.get(drivers[0][0]) if len(drivers) == 1 else None
            if tie not in allowed:
                source = root_text(design, drivers[0]) if len(drivers) == 1 else f"{len(drivers)} drivers"
                want = " or ".join(allowed)
                tally.fail(f"{name} {pin} is on net {net} from {source}, not on {island}'s {want}")
                bad += 1
    tally.check(bad == 0 and checked > 0, f"{checked - bad} of {checked} gate inputs and flip-flop D pins "
                f"on their own island's tie nets")


def output_check(design, tracer, found, tally, used=frozenset()):
    say("-- spare gate outputs" + (", but for the cells in use" if used else ""))
    checked = 0
    bad = 0
    for island in sorted(found):
        for cell in GATES:
            if cell not in found[island]:
                continue
            name = found[island][cell]
            if name in used:
                continue
            for pin in tracer.library.outputs(CELLS[cell]):
                checked += 1
                net = design.pin_nets.get((name, pin))
                if net is None:
                    continue
                tracer.visited.add(net)
                loads = tracer.loads(net)
                if loads:
                    shown = ", ".join(f"{instance} {load_pin}" for instance, load_pin in loads[:4])
                    tally.fail(f"{name} {pin} drives {len(loads)} loads on {net}: {shown}")
                    bad += 1
    tally.check(bad == 0 and checked > 0, f"{checked - bad} of {checked} spare gate outputs without a load")


def flop_check(design, tracer, found, islands, unstitched, tally):
    say("-- spare flip-flops")
    clocks = {}
    counts = collections.Counter()
    depths = []
    for island in sorted(found):
        for cell in FLOPS:
            if cell not in found[island]:
                continue
            name = found[island][cell]
            counts["flops"] += 1
            wanted = islands[island][3][cell] if island in islands else None

            # Trace the clock to its port
            root, cells, inversions = tracer.back(name, "CLK", CLOCK_CELL)
            if root[0] != PORT and CLOCK_GATE.match(design.masters.get(root[0], "")):
                tally.fail(f"{name} CLK passes the clock gate {root[0]} ({design.masters[root[0]]})")
            elif root[0] != PORT or root[1] not in CLOCK_PORTS:
                tally.fail(f"{name} CLK comes from {root_text(design, root)}, not from a clock port "
                           f"through BUF/INV/CKINV cells")
            elif inversions % 2:
                tally.fail(f"{name} CLK is {root[1]} inverted {inversions} times")
            elif wanted and root[1] != wanted:
                tally.fail(f"{name} CLK is on {root[1]}, the table asks for {wanted}")
            else:
                clocks[name] = root[1]
                depths.append(len(cells))
                counts["clock"] += 1

            # Trace the scan enable
            root, _, inversions = tracer.back(name, "SE", ENABLE_CELL)
            if root != (PORT, SCAN_ENABLE):
                tally.fail(f"{name} SE comes from {root_text(design, root)}, not from {SCAN_ENABLE} through buffers")
            elif inversions % 2:
                tally.fail(f"{name} SE is {SCAN_ENABLE} inverted {inversions} times")
            else:
                counts["enable"] += 1

            # Find the chain around the flip-flop
            root, _, inversions = tracer.back(name, "SI", SCAN_CELL)
            driver_master = design.masters.get(root[0], "")
            if inversions % 2:
                tally.fail(f"{name} SI comes through {inversions} inverters")
                continue
            if root[0] != PORT and TIE_CELL.match(driver_master):
                tally.fail(f"{name} SI is on the tie net of {root[0]} ({driver_master})")
                continue
            if unstitched:
                if root != (name, "QN"):
                    tally.fail(f"{name} SI comes from {root_text(design, root)}, not from its own QN before stitching")
                else:
                    counts["chain"] += 1
                continue
            if root[0] == PORT and SCAN_IN.match(root[1]):
                counts["from port"] += 1
            elif root[0] not in (PORT, name) and root[1] == "QN" and SCAN_FLOP.match(driver_master):
                pass
            else:
                tally.fail(f"{name} SI comes from {root_text(design, root)}, not from another flip-flop's QN "
                           f"or a scan_in port through BUF/HB/INV cells")
                continue
            reached = tracer.forward(name, "QN", SCAN_CELL)
            onward = [load for load in reached
                      if (load[0] == PORT and SCAN_OUT.match(load[1]))
                      or (load[0] not in (PORT, name) and load[1] == "SI"
                          and SCAN_FLOP.match(design.masters.get(load[0], "")))]
            if not onward:
                shown = ", ".join(f"{instance} {pin}" for instance, pin in reached[:4]) or "nothing"
                tally.fail(f"{name} QN reaches {shown}, no other flip-flop's SI nor a scan_out port")
                continue
            counts["chain"] += 1
            counts["to port"] += any(load[0] == PORT for load in onward)

    flops = counts["flops"]
    deepest = max(depths) if depths else 0
    tally.check(flops > 0 and counts["clock"] == flops,
                f"{counts['clock']} of {flops} spare flip-flops clocked from the table's clock port "
                f"through at most {deepest} buffers and inverters, never a clock gate")
    tally.check(flops > 0 and counts["enable"] == flops,
                f"{counts['enable']} of {flops} spare flip-flops with SE from {SCAN_ENABLE}")
    if unstitched:
        tally.check(flops > 0 and counts["chain"] == flops,
                    f"{counts['chain']} of {flops} spare flip-flops hold SI on their own QN, as before stitching")
    else:
        tally.check(flops > 0 and counts["chain"] == flops,
                    f"{counts['chain']} of {flops} spare flip-flops in a chain ({counts['from port']} after "
                    f"a scan_in port, {counts['to port']} before a scan_out port)")
    return clocks


def sample_points(design, library):
    points = []
    for words in design.rows:
        try:
            site, x, y = words[2], int(words[3]), int(words[4])
            columns, lines = int(words[7]), int(words[9])
            step_x, step_y = int(words[11]), int(words[12])
        except (IndexError, ValueError):
            raise ReadError(f"{design.source}: cannot read '{' '.join(words)}'")
        if site not in library.sites:
            raise ReadError(f"site {site} of {words[1]} is in no LEF file")
        site_width, site_height = library.sites[site]
        units = design.units
        width = columns * (step_x / units if step_x else site_width)
        for line in range(lines):
            middle = (y + line * step_y) / units + site_height / 2
            xs = numpy.arange(x / units, x / units + width + 1e-9, SAMPLE_STEP)
            points.append(numpy.column_stack([xs, numpy.full(len(xs), middle)]))
    if not points:
        raise ReadError(f"{design.source} has no ROW")
    return numpy.concatenate(points)


def reach_check(design, library, found, centre, clocks, regions, tally, report_only=False):
    say("-- reach from every row point to the nearest " + ("free " if report_only else "") + "spare of each kind")
    within = 0
    judged = 0
    # Give each row point the first region that holds it
    points = sample_points(design, library)
    owner = numpy.full(len(points), len(regions) - 1)
    free = numpy.ones(len(points), bool)
    for index, (_, _, _, (x0, y0, x1, y1)) in enumerate(regions):
        inside = free & (points[:, 0] >= x0) & (points[:, 0] < x1) & (points[:, 1] >= y0) & (points[:, 1] < y1)
        owner[inside] = index
        free &= ~inside
    say(f"{len(points)} points on {len(design.rows)} rows, " + ", ".join(
        f"{region[0]} {int((owner == index).sum())}" for index, region in enumerate(regions)))

    # Collect the centres of each kind
    kinds = collections.defaultdict(list)
    for cells in found.values():
        for cell, name in cells.items():
            if design.places[name][1] is None:
                continue
            kinds[CELLS[cell]].append(centre(name))
            if name in clocks:
                kinds[f"{CELLS[cell]} {clocks[name]}"].append(centre(name))
    flop_master = CELLS["u_flop_a"]
    names = sorted(set(CELLS.values())) + [f"{flop_master} {clock}" for clock in CLOCK_PORTS]

    # Find the farthest point of each region and kind
    say(f"{'region':<8} {'kind':<29} {'reach':>5} {'farthest':>8}  point")
    for index, (region, reach, region_clocks, _) in enumerate(regions):
        inside = points[owner == index]
        if not len(inside):
            say(f"{region} holds no row point")
            continue
        for kind in names:
            clock = kind.split()[1] if " " in kind else None
            if clock and clock not in region_clocks:
                continue
            if not kinds[kind]:
                tally.fail(f"{region:<8} {kind:<29} {reach:5.1f}  no spare of this kind")
                continue
            centres = numpy.array(kinds[kind])
            nearest = numpy.empty(len(inside))
            for start in range(0, len(inside), 4096):
                distance = numpy.abs(inside[start:start + 4096, None, :] - centres[None, :, :]).sum(axis=2)
                nearest[start:start + 4096] = distance.min(axis=1)
            worst = int(numpy.argmax(nearest))
            x, y = inside[worst]
            line = f"{region:<8} {kind:<29} {reach:5.1f} {nearest[worst]:8.2f}  ({x:.2f}, {y:.3f})"
            judged += 1
            within += nearest[worst] <= reach
            if report_only:
                say(f"{'within' if nearest[worst] <= reach else 'OVER  '} {line}")
            else:
                tally.check(nearest[worst] <= reach, line)
    if report_only:
        say(f"free spares: {within} of {judged} regions and kinds within release 2.3's reach")


def read_edits(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 4:
                raise ReadError(f"{path}:{number}: not instance pin leaves joins")
            rows.append(tuple(fields))
    if not rows:
        raise ReadError(f"{path} holds no edit")
    return rows


def edits_check(design, tracer, edits, tally):
    say("-- pins of the edit table")
    good = 0
    for instance, pin, leaves, joins in edits:
        net = design.pin_nets.get((instance, pin))
        if net == joins:
            good += 1
        else:
            tally.fail(f"{instance} {pin} is on {net or 'no net'}, the edit table moves it from {leaves} to {joins}")
    tally.check(good == len(edits), f"{good} of {len(edits)} pins of the edit table on the nets that it names")
    used = sorted({instance for instance, _, _, _ in edits if SPARE_NAME.match(instance)})
    loaded = 0
    for name in used:
        outputs = [design.pin_nets.get((name, pin)) for pin in tracer.library.outputs(design.masters[name])]
        if any(net and tracer.loads(net) for net in outputs):
            loaded += 1
        else:
            tally.fail(f"{name} is in the edit table, but its output drives nothing")
    tally.check(loaded == len(used), f"{loaded} of {len(used)} spare cells of the edit table drive loads")
    say("used spares: " + " ".join(used))
    return set(used), {(instance, pin) for instance, pin, _, _ in edits}


def rtl_used_check(design, library, found, names, used, listed, tally):
    say("-- spares that the RTL connects: " + " ".join(names))
    spares = {name for cells in found.values() for name in cells.values()}
    missing = [name for name in names if name not in spares]
    tally.check(not missing, f"{len(names) - len(missing)} of {len(names)} spares that the RTL connects found"
                + (f", not {' '.join(missing)}" if missing else ""))
    pins = {(name, pin) for name in names if name in spares for pin in library.inputs(design.masters[name])}
    return set(used) | set(names), set(listed) | pins


def place_um(design, name):
    status, x, y, orient = design.places[name]
    if x is None:
        return status, None, None, None
    return status, round(x / design.units, 4), round(y / design.units, 4), orient


def reference_check(design, reference, tally):
    say(f"-- placement against {reference.source}")
    ours = set(design.spares())
    theirs = set(reference.spares())
    if not theirs:
        tally.fail(f"{reference.source} holds no spare cell")
        return
    for name in sorted(theirs - ours):
        tally.fail(f"{name} is in the reference only")
    for name in sorted(ours - theirs):
        tally.fail(f"{name} is not in the reference")
    same = 0
    for name in sorted(ours & theirs):
        problems = []
        if design.masters[name] != reference.masters[name]:
            problems.append(f"master {reference.masters[name]} became {design.masters[name]}")
        here, there = place_um(design, name), place_um(reference, name)
        if here[1:] != there[1:]:
            problems.append(f"moved from {there[1]} {there[2]} {there[3]} to {here[1]} {here[2]} {here[3]}")
        for status, source in ((there[0], "reference"), (here[0], "DEF")):
            if status != "FIXED":
                problems.append(f"{status} in the {source}")
        if problems:
            tally.fail(f"{name}: {', '.join(problems)}")
        else:
            same += 1
    tally.check(same == len(ours) == len(theirs),
                f"{same} of {len(theirs)} spare cells FIXED with the same master, place and orientation in both")


def netlist_check(design, netlist, tracer, tally):
    say(f"-- DEF nets against {netlist.source}")
    ours = set(design.spares())
    theirs = set(netlist.spares())
    for name in sorted(ours ^ theirs):
        tally.fail(f"{name} is {'only in the DEF' if name in ours else 'only in the netlist'}")
    for name in sorted(ours & theirs):
        if design.masters[name] != netlist.masters[name]:
            tally.fail(f"{name} is {design.masters[name]} in the DEF and {netlist.masters[name]} in the netlist")

    nets = set(tracer.visited)
    nets.update(net for (instance, _), net in design.pin_nets.items() if instance in ours)
    differ = 0
    for net in sorted(nets):
        members = set(design.nets[net])
        mapped = collections.Counter(netlist.pin_nets.get(member) for member in members)
        mapped.pop(None, None)
        if not mapped:
            tally.fail(f"DEF net {net} has no pin on a netlist net")
            differ += 1
            continue
        other = mapped.most_common(1)[0][0]
        problems = [f"{instance} {pin} on {netlist.pin_nets.get((instance, pin)) or 'no net'}"
                    for instance, pin in sorted(members) if netlist.pin_nets.get((instance, pin)) != other]
        problems += [f"{instance} {pin} only in the netlist"
                     for instance, pin in sorted(set(netlist.nets[other]) - members)]
        if other in netlist.assigned:
            problems.append("an assign statement")
        if problems:
            tally.fail(f"DEF net {net} against netlist net {other}: {', '.join(problems[:4])}")
            differ += 1
    tally.check(differ == 0 and ours == theirs,
                f"{len(nets) - differ} of {len(nets)} nets of the spare cells and their traces agree with the netlist")


def main():
    parser = argparse.ArgumentParser(description="Report on the spare-cell islands of a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--reference", help="DEF whose spare places must be kept, the floorplan's spares.def")
    parser.add_argument("--islands", required=True)
    parser.add_argument("--regions", required=True)
    parser.add_argument("--lef", nargs="+", help="LEF files, by default those of flow/config.mk in FLOW_HOME")
    parser.add_argument("--edits", help="edit table of a metal-only fix: its spares are judged by the table, and the "
                        "reach of the free spares is reported against the regions' bounds")
    parser.add_argument("--rtl-used", nargs="+", default=[], metavar="INSTANCE",
                        help="spares that the RTL itself connects: their inputs are not judged against the ties, their "
                        "outputs may drive loads, and they are left out of the reach")
    parser.add_argument("--unstitched", action="store_true",
                        help="the chains are not stitched yet, so every spare SI must still be on its own QN")
    arguments = parser.parse_args()

    tally = Tally()
    try:
        # Read the views and tables
        lefs = arguments.lef
        if not lefs:
            if "FLOW_HOME" not in os.environ:
                raise ReadError("no --lef given and FLOW_HOME is not set")
            lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", name) for name in DEFAULT_LEFS]
        say(f"reading {len(lefs)} LEF files")
        library = Library(lefs)
        regions = read_regions(arguments.regions)
        islands = read_islands(arguments.islands, regions)
        say(f"{len(islands)} islands in {arguments.islands}, regions {' '.join(region[0] for region in regions)}")

        # Check the DEF
        say(f"reading {arguments.def_file}")
        design = read_def(arguments.def_file)
        say(f"{len(design.masters)} components, {len(design.nets)} nets, {len(design.rows)} rows")
        found, centre = spare_inventory(design, library, islands, regions, tally)

        tracer = Tracer(design, library)
        used, listed = set(), set()
        if arguments.edits:
            used, listed = edits_check(design, tracer, read_edits(arguments.edits), tally)
        if arguments.rtl_used:
            used, listed = rtl_used_check(design, library, found, arguments.rtl_used, used, listed, tally)
        tie_check(design, tracer, found, tally, listed)
        output_check(design, tracer, found, tally, used)
        clocks = flop_check(design, tracer, found, islands, arguments.unstitched, tally)
        free = {island: {cell: name for cell, name in cells.items() if name not in used}
                for island, cells in found.items()}
        reach_check(design, library, free, centre, clocks, regions, tally, report_only=bool(arguments.edits))

        # Compare with the floorplan and the netlist
        if arguments.reference:
            say(f"reading {arguments.reference}")
            reference_check(design, read_def(arguments.reference, keep_rows=False), tally)
        if arguments.netlist:
            say(f"reading {arguments.netlist}")
            netlist_check(design, read_netlist(arguments.netlist), tracer, tally)
    except ReadError as error:
        tally.fail(str(error))
        say(f"{tally.passed} passed, {tally.failed} failed")
        sys.exit(2)

    say(f"{tally.passed} passed, {tally.failed} failed")
    sys.exit(1 if tally.failed else 0)


if __name__ == "__main__":
    main()
