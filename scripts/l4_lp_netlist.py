# Flat netlist reader for the power measurements

import re

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
FLOP_MASTER = re.compile(r"^(SDFH|DFFH|SDFL|DFFL)")
GATE_MASTER = re.compile(r"^ICG")
CLOCK_BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB)")
MACRO_MASTER = re.compile(r"^fake(ram|regfile)_")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_PORTS = ("clk_core", "clk_link")
SUB_UNITS = ["u_lane_xbar.u_recip"]
BIT_SUFFIX = re.compile(r"^(.*?)(?:\[(\d+)\])?(\$_[A-Z0-9_]+_)?$")


class NetlistError(Exception):
    pass


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = pin = None
        with open(path, encoding="utf-8") as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    if not directions:
        raise NetlistError("no cell views in the LEF files")
    return directions


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    return [net.strip() for net in expression.split(",") if net.strip()]


def unit_of(name):
    """Top-level instance of a hierarchical cell name, as scripts/cell_units.py names units."""
    for unit in SUB_UNITS:
        if name.startswith(unit + "."):
            return unit
    return name.split(".")[0]


def register_of(name):
    """A flip-flop's register: its name without the bit index and the synthesis suffix."""
    return BIT_SUFFIX.match(name).group(1)


class Netlist:
    def __init__(self, path, lef_files):
        directions = read_directions(lef_files)
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        if "module" not in text or "endmodule" not in text:
            raise NetlistError(f"{path} holds no module")
        if text.count("\nmodule ") + text.startswith("module ") > 1:
            raise NetlistError(f"{path} is not flat")
        header_end = text.index(");", text.index("module")) + 2
        body = text[header_end:text.rindex("endmodule")]

        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.ports = set()
        for statement in body.split(";"):
            if not statement.strip():
                continue
            words = statement.split()
            if words[0] in ("input", "output", "inout"):
                self.ports.update(word for word in words[1:] if not word.startswith("["))
                continue
            if words[0] == "wire":
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise NetlistError(f"{path}: cannot read the statement '{statement.strip()[:80]}'")
            master, name, connections = match.groups()
            name = name.lstrip("\\")
            if master not in directions:
                raise NetlistError(f"{path}: no LEF view of {master} ({name})")
            pins = {}
            for pin, nets in CONNECTION.findall(connections):
                pins[pin] = split_nets(nets)
                direction = directions[master].get(pin)
                if direction is None:
                    raise NetlistError(f"{path}: {master} has no pin {pin} ({name})")
                for net in pins[pin]:
                    if direction == "OUTPUT":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
            self.cells[name] = (master, pins)
        if not self.cells:
            raise NetlistError(f"{path} has no cells")

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        nets = self.cells[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def of_kind(self, pattern):
        return sorted(name for name, (master, _) in self.cells.items() if pattern.match(master))

    def clock_source(self, net):
        """Walk a clock net back through buffers and inverters to a clock gate or a clock port.

        Returns (kind, source, inverted): kind is "gate" with the gate's instance, "port" with the
        port's name, or "other" with the cell that drives the net.
        """
        inverted = False
        seen = set()
        while True:
            if net in seen:
                return ("other", net, inverted)
            seen.add(net)
            if net not in self.drivers:
                if net in CLOCK_PORTS:
                    return ("port", net, inverted)
                return ("other", net, inverted)
            name, _ = self.drivers[net]
            master = self.master(name)
            if GATE_MASTER.match(master):
                return ("gate", name, inverted)
            if CLOCK_BUFFER_MASTER.match(master):
                inputs = [pin for pin in self.cells[name][1] if pin == "A"]
                if not inputs:
                    return ("other", name, inverted)
                if master.startswith(("INV", "CKINV")):
                    inverted = not inverted
                net = self.net(name, "A")
                continue
            return ("other", name, inverted)

    def gate_root(self, gate):
        """The clock port behind a gate, through buffers and any gate in front of it."""
        kind, source, _ = self.clock_source(self.net(gate, "CLK"))
        while kind == "gate":
            kind, source, _ = self.clock_source(self.net(source, "CLK"))
        return source if kind == "port" else None
