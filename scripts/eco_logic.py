# Gate-level netlists for the ECO scripts

import gzip
import re
import subprocess
import zlib

import numpy as np


# Liberty functions

def parse_function(text):
    """Parse a Liberty function into a tree of ('var', name), ('const', v), ('not', a), ('and'|'or'|'xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot parse function {text}")
    return tree


def substitute(tree, values):
    kind = tree[0]
    if kind == "var":
        return values.get(tree[1], tree)
    if kind == "const":
        return tree
    return (kind,) + tuple(substitute(child, values) for child in tree[1:])


def tree_inputs(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_inputs(child, found)
    return found


def python_expression(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return "ONES" if tree[1] else "ZEROS"
    if kind == "not":
        return f"~({python_expression(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expression(tree[1])} {operator} {python_expression(tree[2])})"


def constant_value(tree, values):
    """Evaluate a tree on 0 and 1 values."""
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - constant_value(tree[1], values)
    left, right = constant_value(tree[1], values), constant_value(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


class Library:
    """Pins and functions of the cells in Liberty files."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self._read(handle.read())

    def _read(self, text):
        starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            self.cells[match.group(1)] = self._cell(text[match.end():end])

    @staticmethod
    def _cell(body):
        cell = {"inputs": [], "outputs": {}, "buses": {}, "state": None,
                "clock_gate": "statetable" in body or "clock_gating_integrated_cell" in body}
        for group in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
            kind, name, text = group.groups()
            direction = re.search(r"direction\s*:\s*\"?(\w+)", text)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", text)
            if kind == "bus":
                cell["buses"][name] = direction.group(1) if direction else None
            elif direction and direction.group(1) == "input":
                cell["inputs"].append(name)
            elif direction and direction.group(1) == "output":
                cell["outputs"][name] = parse_function(function.group(1)) if function else None
        flop = re.search(r"\n\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
        if flop:
            kind, first, second, text = flop.groups()
            next_state = re.search(r"(next_state|data_in)\s*:\s*\"([^\"]*)\"", text)
            cell["state"] = {"kind": kind, "first": first, "second": second,
                             "next": parse_function(next_state.group(2)) if next_state else None}
        cell["macro"] = bool(cell["buses"]) or (cell["state"] is None and not cell["clock_gate"]
                                                and any(function is None for function in cell["outputs"].values()))
        return cell


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def clean_name(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a declared name, most significant first."""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    module = None

    def expression_bits(start):
        """Read a net expression from tokens[start]; return its bits and the next position."""
        token = tokens[start]
        if token == "{":
            bits = []
            index = start + 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = expression_bits(index)
                bits.extend(part)
            return bits, index + 1
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base]) if not re.search(r"[xXzZ]", digits) else 0
            width = int(width)
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)], start + 1
        name = clean_name(token)
        if start + 1 < len(tokens) and tokens[start + 1] == "[":
            high = int(tokens[start + 2])
            if tokens[start + 3] == ":":
                low = int(tokens[start + 4])
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)], start + 6
            return [f"{name}[{high}]"], start + 4
        return module.bits(name), start + 1

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(clean_name(tokens[position + 1]))
            modules[module.name] = module
            position += 2
            if tokens[position] == "(":
                while tokens[position] != ")":
                    if tokens[position] not in ("(", ","):
                        module.ports.append(clean_name(tokens[position]))
                    position += 1
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            declared_range = None
            if tokens[position] == "[":
                declared_range = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = clean_name(tokens[position])
                    if declared_range:
                        module.ranges[name] = declared_range
                    if token != "wire":
                        module.directions[name] = token
                position += 1
            position += 1
        elif token == "assign":
            left, position = expression_bits(position + 1)
            right, position = expression_bits(position + 1)
            module.assigns.extend(zip(left, right))
            position += 1
        else:
            master = token
            name = clean_name(tokens[position + 1])
            position += 2
            pins = {}
            position += 1
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    if tokens[position + 3] == ")":
                        pins[pin] = []
                        position += 4
                    else:
                        bits, position = expression_bits(position + 3)
                        pins[pin] = bits
                        position += 1
                else:
                    position += 1
            position += 2
            module.instances.append((master, name, pins))
    return modules


# Flat gate model

class Design:
    """A flat netlist as gates over nets, with registers, memories and boxes as sources of values."""

    def __init__(self, modules, top, library):
        self.library = library
        self.net_ids = {}
        self.net_names = []
        self.gates = []          # (output net, tree, input nets by variable, instance)
        self.sources = {}        # net -> key of its random value
        self.registers = {}      # register name -> {'state': net, 'pins': {pin: net}, 'master': name}
        self.instances = {}      # instance name -> (master, {pin: [nets]})
        self.observed = {}       # key -> net that the design reads there
        self.driver = {}
        self.loads = {}
        self.constants = {}
        module = modules[top]
        self.top = module
        for name in module.ports:
            for bit in module.bits(name):
                if module.directions.get(name) == "input":
                    self._source(self.net(bit), f"port:{bit}")
                else:
                    self.observed[f"port:{bit}"] = self.net(bit)
        for left, right in module.assigns:
            self._gate(self.net(left), ("var", "A"), {"A": self.net(right)}, None)
        for master, name, pins in module.instances:
            self._instance(master, name, pins, modules)
        for net_name, value in (("1'b0", 0), ("1'b1", 1)):
            if net_name in self.net_ids:
                self.constants[self.net_ids[net_name]] = value
        self._order()

    def net(self, name):
        if name not in self.net_ids:
            self.net_ids[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_ids[name]

    def _source(self, net, key):
        self.sources[net] = key
        self.driver[net] = ("source", key)

    def _gate(self, output, tree, inputs, instance):
        self.gates.append((output, tree, inputs, instance))
        self.driver[output] = ("gate", len(self.gates) - 1)
        for net in inputs.values():
            self.loads.setdefault(net, []).append(len(self.gates) - 1)

    def _instance(self, master, name, pins, modules):
        nets = {pin: [self.net(bit) for bit in bits] for pin, bits in pins.items()}
        self.instances[name] = (master, nets)
        cell = self.library.cells.get(master)
        if cell is None and master not in modules:
            if any(nets.values()):
                raise KeyError(f"{name}: no function or module for {master}")
            return
        if cell is None:
            self._flatten(modules[master], name, pins, modules)
            return
        if cell["macro"]:
            # Memories: outputs are free, inputs are observed
            directions = dict(cell["buses"])
            directions.update({pin: "input" for pin in cell["inputs"]})
            directions.update({pin: "output" for pin in cell["outputs"]})
            for pin, bits in nets.items():
                for index, net in enumerate(bits):
                    key = f"box:{name}/{pin}[{len(bits) - 1 - index}]"
                    if directions.get(pin) == "output":
                        self._source(net, key)
                    else:
                        self.observed[key] = net
            return
        single = {pin: bits[0] for pin, bits in nets.items() if bits}
        if cell["state"] is not None:
            state = self.net(f"state:{name}")
            self._source(state, f"reg:{name}")
            self.registers[name] = {"state": state, "pins": single, "master": master}
            flop = cell["state"]
            probe = {pin: 0 for pin in cell["inputs"]}
            probe["D"] = 1
            first_is_state = flop["next"] is None or constant_value(flop["next"], probe) == 1
            state_tree = ("var", "S")
            values = {flop["first"]: state_tree if first_is_state else ("not", state_tree),
                      flop["second"]: ("not", state_tree) if first_is_state else state_tree}
            for pin, function in cell["outputs"].items():
                if pin in single and function is not None:
                    self._gate(single[pin], substitute(function, values), {"S": state}, name)
            for pin in cell["inputs"]:
                if pin in single:
                    self.observed[f"reg:{name}/{pin}"] = single[pin]
            return
        for pin, function in cell["outputs"].items():
            if pin not in single:
                continue
            if function is None or cell["clock_gate"]:
                self._source(single[pin], f"box:{name}/{pin}")
                continue
            inputs = {var: single[var] for var in tree_inputs(function) if var in single}
            missing = [var for var in tree_inputs(function) if var not in single]
            tree = substitute(function, {var: ("const", 0) for var in missing})
            self._gate(single[pin], tree, inputs, name)
        for pin in cell["inputs"]:
            if pin in single and cell["clock_gate"]:
                self.observed[f"box:{name}/{pin}"] = single[pin]

    def _flatten(self, module, path, pins, modules):
        """Take in a kept module, its cells and registers named under its instance path."""
        renamed = {}
        for port in module.ports:
            for child, parent in zip(module.bits(port), pins.get(port, [])):
                renamed[child] = parent

        def outer(bit):
            return bit if bit.startswith("1'b") else renamed.get(bit, f"{path}.{bit}")

        for left, right in module.assigns:
            self._gate(self.net(outer(left)), ("var", "A"), {"A": self.net(outer(right))}, None)
        for master, name, inner in module.instances:
            self._instance(master, f"{path}.{name}", {pin: [outer(bit) for bit in bits] for pin, bits in inner.items()}, modules)

    def _order(self):
        """Order the gates from the sources on, and give each net its depth."""
        pending = [0] * len(self.gates)
        for index, (_, _, inputs, _) in enumerate(self.gates):
            pending[index] = sum(1 for net in inputs.values() if self.driver.get(net, ("none",))[0] == "gate")
        self.level = {net: 0 for net in range(len(self.net_names)) if self.driver.get(net, ("none",))[0] != "gate"}
        ready = [index for index, count in enumerate(pending) if count == 0]
        self.order = []
        while ready:
            index = ready.pop()
            self.order.append(index)
            output, _, inputs, _ = self.gates[index]
            self.level[output] = 1 + max((self.level.get(net, 0) for net in inputs.values()), default=0)
            for load in self.loads.get(output, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
        if len(self.order) != len(self.gates):
            raise RuntimeError(f"{len(self.gates) - len(self.order)} gates lie on combinational loops")
        self.rank = {index: position for position, index in enumerate(self.order)}

    def fanin(self, nets):
        """Nets in the transitive fan-in of the given nets, themselves included."""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver and driver[0] == "gate":
                stack.extend(self.gates[driver[1]][2].values())
        return seen

    def fanout_gates(self, nets):
        """Gates in the transitive fan-out of the given nets, in evaluation order."""
        seen = set()
        stack = [gate for net in nets for gate in self.loads.get(net, [])]
        while stack:
            gate = stack.pop()
            if gate in seen:
                continue
            seen.add(gate)
            stack.extend(self.loads.get(self.gates[gate][0], []))
        return sorted(seen, key=self.rank.get)


# Random simulation

_COMPILED = {}


def compiled(tree, variables):
    key = (repr(tree), tuple(variables))
    if key not in _COMPILED:
        _COMPILED[key] = eval(f"lambda {', '.join(['ONES', 'ZEROS'] + list(variables))}: {python_expression(tree)}")
    return _COMPILED[key]


def random_words(key, words, seed):
    generator = np.random.default_rng([zlib.crc32(key.encode()), seed])
    return generator.integers(0, 2**64, size=words, dtype=np.uint64, endpoint=False)


class Patterns:
    """Values of the sources: random words, and guided words that hold a found assignment.

    In a guided word each of the 64 patterns flips the assigned sources now and then, on average
    0.7 of them, so that about half the patterns keep the assignment whole and the others lie
    close by."""

    def __init__(self, words, seed=1, fixed=None):
        self.words = words
        self.seed = seed
        self.fixed = fixed or {}
        self.guided = []     # (word, {key: 0 or 1})

    def value(self, key):
        if key in self.fixed:
            return np.full(self.words, np.uint64(2**64 - 1) if self.fixed[key] else np.uint64(0))
        value = random_words(key, self.words, self.seed)
        for word, assignment in self.guided:
            if key in assignment:
                generator = np.random.default_rng([zlib.crc32(key.encode()), self.seed, word])
                flips = np.packbits(generator.random(64) < 0.7 / len(assignment), bitorder="little").view(np.uint64)[0]
                held = np.uint64(2**64 - 1) if assignment[key] else np.uint64(0)
                value[word] = held ^ flips
        return value


def simulate(design, patterns):
    ones = np.full(patterns.words, np.uint64(2**64 - 1))
    zeros = np.zeros(patterns.words, dtype=np.uint64)
    values = np.zeros((len(design.net_names), patterns.words), dtype=np.uint64)
    for net, key in design.sources.items():
        values[net] = patterns.value(key)
    for net, constant in design.constants.items():
        values[net] = ones if constant else zeros
    for index in design.order:
        output, tree, inputs, _ = design.gates[index]
        variables = sorted(inputs)
        values[output] = compiled(tree, variables)(ones, zeros, *(values[inputs[var]] for var in variables))
    return values


def resimulate(design, values, gates, replaced):
    """Evaluate the gates again, with some of their inputs replaced: {gate: {old net: new net}}."""
    words = values.shape[1]
    ones = np.full(words, np.uint64(2**64 - 1))
    zeros = np.zeros(words, dtype=np.uint64)
    for index in gates:
        output, tree, inputs, _ = design.gates[index]
        swap = replaced.get(index, {})
        variables = sorted(inputs)
        values[output] = compiled(tree, variables)(ones, zeros, *(values[swap.get(inputs[var], inputs[var])] for var in variables))
    return values


# Guided patterns from a satisfiability solver

class Clauses:
    def __init__(self):
        self.count = 0
        self.clauses = []

    def variable(self):
        self.count += 1
        return self.count

    def encode(self, tree, variables):
        """Literal equal to the tree, with its variables mapped to literals."""
        kind = tree[0]
        if kind == "var":
            return variables[tree[1]]
        if kind == "const":
            literal = self.variable()
            self.clauses.append([literal if tree[1] else -literal])
            return literal
        if kind == "not":
            return -self.encode(tree[1], variables)
        left = self.encode(tree[1], variables)
        right = self.encode(tree[2], variables)
        literal = self.variable()
        if kind == "and":
            self.clauses += [[-literal, left], [-literal, right], [literal, -left, -right]]
        elif kind == "or":
            self.clauses += [[literal, -left], [literal, -right], [-literal, left, right]]
        else:
            self.clauses += [[-literal, left, right], [-literal, -left, -right], [literal, -left, right], [literal, left, -right]]
        return literal


def justify(design, goals, work, differ=(), spread=0.0, seed=0):
    """Find source values under which every (net, value) goal holds and each pair of nets differs.

    A share of the sources (spread) is first fixed at random, so that repeated calls give other
    answers; where that leaves no answer, the call is repeated without it. None means no answer."""
    cone = design.fanin([net for net, _ in goals] + [net for pair in differ for net in pair])
    clauses = Clauses()
    literal = {}
    for net in sorted(cone, key=lambda net: design.level.get(net, 0)):
        driver = design.driver.get(net)
        if driver and driver[0] == "gate":
            output, tree, inputs, _ = design.gates[driver[1]]
            literal[net] = clauses.encode(tree, {var: literal[source] for var, source in inputs.items()})
        else:
            literal[net] = clauses.variable()
            if net in design.constants:
                clauses.clauses.append([literal[net] if design.constants[net] else -literal[net]])
    for net, value in goals:
        clauses.clauses.append([literal[net] if value else -literal[net]])
    for first, second in differ:
        clauses.clauses += [[literal[first], literal[second]], [-literal[first], -literal[second]]]
    sources = sorted(net for net in cone if net in design.sources)
    generator = np.random.default_rng(seed)
    chosen = [net for net in sources if generator.random() < spread]
    fixed = [[literal[net] if generator.random() < 0.5 else -literal[net]] for net in chosen]
    for extra in (fixed, []) if fixed else ([],):
        path = f"{work}/justify.cnf"
        with open(path, "w") as handle:
            handle.write(f"p cnf {clauses.count} {len(clauses.clauses) + len(extra)}\n")
            for clause in clauses.clauses + extra:
                handle.write(" ".join(map(str, clause)) + " 0\n")
        result = subprocess.run(["z3", "-dimacs", path], capture_output=True, text=True, timeout=300)
        if result.stdout.startswith(("sat", "s SATISFIABLE")):
            model = {int(token) for token in re.findall(r"-?\d+", result.stdout.split("\n", 1)[1])}
            return {design.sources[net]: int(literal[net] in model) for net in sources}
    return None
