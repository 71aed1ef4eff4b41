"""Schedule compiler."""

import heapq
import random
from dataclasses import dataclass, field

from . import isa, params as params_module, timing

WORK = 1
CONST = 0

# throughput requirement, in cycles of one lane a solve
LANE_CYCLES_PER_SOLVE = 384


class CompileError(Exception):
    pass


class Cell:
    def __init__(self, name, const=0.0):
        self.name = name
        self.const = const
        self.bank = None
        self.word = None
        self.writer = None
        self.readers = []
        self.first_use = None


class Value:
    def __init__(self, name):
        self.name = name
        self.producer = None
        self.consumers = []
        self.local = False
        self.register = None


class Pivot:
    def __init__(self, node):
        self.node = node
        self.op = None
        self.readers = []
        self.buffer = None


@dataclass(eq=False)
class IROp:
    index: int
    name: str
    source: tuple             # ('cell', cell, half) | ('hist', word, half) | ('one',) | ('cond', branch, half)
    bank_is_a: int
    x: tuple                  # ('const', code) | ('value', Value) | ('recip', Pivot)
    y: tuple
    neg: int = 0
    dest: tuple = None        # None | ('same',) | ('other',) | ('value', Value) | ('same+value', Value)
    flag: tuple = None        # None | ('pivot', Pivot) | ('capture', index)
    preds: dict = field(default_factory=dict)
    succs: list = field(default_factory=list)
    time: int = None
    lane: int = None
    bank: int = None
    priority: int = 0
    rank: int = 0
    group: object = None      # the pivot whose row this op loads or scales


ZERO = ("const", isa.SEL_ZERO)
ONE = ("const", isa.SEL_ONE)


@dataclass
class Program:
    network: object
    order: list
    neighbors: dict
    cells: dict
    ops: list
    words: list               # list of [op or None] a lane, with times
    times: list
    distances: list
    one_word: int
    params: dict
    tree_height: int = 0

    @property
    def op_count(self):
        return len(self.ops)

    @property
    def word_count(self):
        return len(self.words)

    @property
    def dependency_path(self):
        """Longest latency chain of the ops, without resource limits."""
        path = {}
        for op in sorted(self.ops, key=lambda candidate: -candidate.rank):
            path[op] = max((successor.preds[op] + path[successor] for successor in op.succs), default=0)
        return max(path.values()) + self.params["END_WAIT"]

    @property
    def span(self):
        """Cycles from the first word's issue to the solve decision."""
        return self.times[-1] + self.params["END_WAIT"]

    def encoded(self):
        """Schedule words as 128-bit integers."""
        return [isa.encode_word(self.encode_ops(row), distance)
                for row, distance in zip(self.words, self.distances)]

    def encode_ops(self, row):
        ops = [encode_op(op, self) if op is not None else isa.EMPTY for op in row]
        return ops + [isa.EMPTY] * (isa.WORD_OPS - len(ops))

    def listing(self):
        lines = []
        for number, (row, time, distance) in enumerate(zip(self.words, self.times, self.distances)):
            text = " | ".join(isa.describe(op) for op in self.encode_ops(row))
            lines.append("%3d t=%4d d=%2d  %s" % (number, time, distance, text))
        return "\n".join(lines)


def encode_op(op, program):
    fields = {"bank_is_a": op.bank_is_a, "neg": op.neg}
    kind = op.source[0]
    if kind == "hist":
        fields.update(hist=1, addr=isa.hist_addr(op.source[1], op.source[2]))
    elif kind == "cell":
        cell = op.source[1]
        fields.update(bank=cell.bank, addr=isa.fact_addr(cell.word, op.source[2]))
    elif kind == "one":
        fields.update(bank=op.bank, addr=isa.fact_addr(program.one_word, CONST))
    elif kind == "cond":
        branch = op.source[1]
        word = program.params["COND_WORD"] + branch // 4
        fields.update(bank=branch % 4, addr=isa.fact_addr(word, op.source[2]))
    fields["xsel"] = _select(op.x)
    fields["ysel"] = _select(op.y)
    dest = op.dest
    if op.flag is not None and op.flag[0] == "capture":
        fields["dest"], fields["dsel"] = isa.capture_fields(op.flag[1])
        fields["flag"] = isa.FLAG_CAPTURE
        return isa.Op(**fields)
    if dest is None:
        fields["dest"] = isa.DEST_NONE
    elif dest[0] == "same":
        fields["dest"] = isa.DEST_BANK
    elif dest[0] == "other":
        fields["dest"] = isa.DEST_BANK_OTHER
    else:
        register = dest[1].register
        if dest[0] == "same+value":
            if register[0] != "bcast":
                raise CompileError("%s: bank and broadcast write to a lane register" % op.name)
            fields["dest"] = isa.DEST_BANK_BCAST
            fields["dsel"] = register[1]
        elif register[0] == "bcast":
            fields["dest"] = isa.DEST_BCAST
            fields["dsel"] = register[1]
        else:
            fields["dest"] = isa.DEST_LREG
            fields["dsel"] = register[2]
    if op.flag is not None:
        fields["flag"] = isa.FLAG_PIVOT0 + op.flag[1].buffer
    return isa.Op(**fields)


def _select(operand):
    kind = operand[0]
    if kind == "const":
        return operand[1]
    if kind == "recip":
        return isa.SEL_RECIP0 + operand[1].buffer
    register = operand[1].register
    if register[0] == "bcast":
        return isa.SEL_BCAST0 + register[1]
    return isa.SEL_LREG0 + register[2]


# ordering

def eliminate(network, variant=0):
    """Minimum-degree order; return (order, later neighbours with fill).

    Bit 0 of variant breaks ties by the higher node number rather than the
    lower. Bit 1 breaks ties of degree first by the height that the node's
    subtree of the elimination tree has reached, so that the tree stays
    shallow.
    """
    size = network.size
    adjacency = {node: set() for node in range(size)}
    for p, q in network.edges():
        if q is not None:
            adjacency[p].add(q)
            adjacency[q].add(p)
    remaining = set(range(size))
    order = []
    neighbors = {}
    height = {node: 1 for node in range(size)}
    while remaining:
        def key(node):
            degree = len(adjacency[node] & remaining)
            tie = node if variant % 2 == 0 else -node
            depth = height[node] if variant & 2 else 0
            return (degree, depth, tie)
        node = min(remaining, key=key)
        later = adjacency[node] & remaining
        later.discard(node)
        for a in later:
            for b in later:
                if a != b:
                    adjacency[a].add(b)
        neighbors[node] = sorted(later)
        order.append(node)
        remaining.discard(node)
        for other in later:
            height[other] = max(height[other], height[node] + 1)
    position = {node: index for index, node in enumerate(order)}
    for node in neighbors:
        neighbors[node].sort(key=lambda other: position[other])
    return order, neighbors


def fill(network, order):
    """Later neighbours of each node, with fill, when the nodes go in order."""
    adjacency = {node: set() for node in range(network.size)}
    for p, q in network.edges():
        if q is not None:
            adjacency[p].add(q)
            adjacency[q].add(p)
    position = {node: index for index, node in enumerate(order)}
    neighbors = {}
    for node in order:
        later = {other for other in adjacency[node] if position[other] > position[node]}
        for a in later:
            adjacency[a] |= later - {a}
        neighbors[node] = sorted(later, key=lambda other: position[other])
    return neighbors


def pivot_order(order, neighbors, params):
    """Reorder the elimination so that the two reciprocals stay busy.

    Each pivot holds one reciprocal until its readers issue, RECIP_DISTANCE
    cycles later, and a node's pivot follows the pivot of every node that
    updates its diagonal by about RECIP_DISTANCE + DEPENDENT_DISTANCE. The
    pivots are list-scheduled on the two reciprocals under these two rules,
    the one with the longest chain of later pivots first, and the nodes are
    eliminated in that order, which keeps the fill.
    """
    recip = params["RECIP_DISTANCE"]
    lag = recip + params["DEPENDENT_DISTANCE"]
    position = {node: index for index, node in enumerate(order)}
    chain = {}
    for node in reversed(order):
        chain[node] = max((lag + chain[other] for other in neighbors[node]), default=0)
    updaters = {node: [] for node in order}
    for node in order:
        for other in neighbors[node]:
            updaters[other].append(node)
    placed = {}
    free = [0, 0]
    last = -params["MIN_DISTANCE"]
    sequence = []
    while len(sequence) < len(order):
        buffer = 0 if free[0] <= free[1] else 1
        start = max(free[buffer], last + params["MIN_DISTANCE"])
        candidates = []
        for node in order:
            if node in placed or any(other not in placed for other in updaters[node]):
                continue
            ready = max((placed[other] + lag for other in updaters[node]), default=0)
            candidates.append((max(ready, start), -chain[node], position[node], node))
        time, _, _, node = min(candidates)
        placed[node] = time
        free[buffer] = time + recip
        last = time
        sequence.append(node)
    return sequence, placed


def tree_height(order, neighbors):
    position = {node: index for index, node in enumerate(order)}
    height = {}
    for node in order:
        height.setdefault(node, 1)
        if neighbors[node]:
            parent = min(neighbors[node], key=lambda other: position[other])
            height[parent] = max(height.get(parent, 1), height[node] + 1)
    return max(height.values())


# program construction

class _Builder:
    def __init__(self, network, order, neighbors, params):
        self.network = network
        self.order = order
        self.neighbors = neighbors
        self.params = params
        self.position = {node: index for index, node in enumerate(order)}
        self.ops = []
        self.cells = {}
        self.cond_readers = []
        self.flux_captures = []

    # cells and ops

    def pair(self, a, b):
        if self.position[a] > self.position[b]:
            a, b = b, a
        return a, b

    def cell(self, key):
        if key not in self.cells:
            self.cells[key] = Cell(key[0] + ",".join(str(node) for node in key[1:]))
        return self.cells[key]

    def new_op(self, name, source, bank_is_a, x, y, neg=0, dest=None, flag=None):
        op = IROp(len(self.ops), name, source, bank_is_a, x, y, neg, dest, flag)
        self.ops.append(op)
        for operand in (x, y):
            if operand[0] == "value":
                self.depend(operand[1].producer, op, self.params["DEPENDENT_DISTANCE"])
                operand[1].consumers.append(op)
            elif operand[0] == "recip":
                operand[1].readers.append(op)
        if source[0] == "cell":
            cell = source[1]
            if cell.first_use is None:
                cell.first_use = op.index
            if source[2] == WORK:
                if cell.writer is None:
                    raise CompileError("%s reads %s before it is written" % (name, cell.name))
                self.depend(cell.writer, op, self.params["DEPENDENT_DISTANCE"])
                cell.readers.append(op)
        if source[0] == "cond":
            self.cond_readers.append(op)
        if dest is not None and dest[0] in ("value", "same+value"):
            value = dest[1]
            value.producer = op
        if dest is not None and dest[0] in ("same", "other", "same+value"):
            cell = source[1]
            for reader in cell.readers:
                if reader is not op:
                    self.depend(reader, op, 0)
            if cell.writer is not None and cell.writer is not op:
                self.depend(cell.writer, op, 1)
            cell.writer = op
            cell.readers = []
        return op

    def depend(self, before, after, latency):
        if before is None:
            raise CompileError("%s depends on an op that does not exist" % after.name)
        if latency > after.preds.get(before, -1):
            if before not in after.preds:
                before.succs.append(after)
            after.preds[before] = latency

    def value(self, name):
        return Value(name)

    def load(self, name, source, local=False):
        """Copy a bank value into a register."""
        result = self.value(name)
        result.local = local
        self.new_op(name, source, 1, ONE, ZERO, dest=("value", result))
        return result

    def accumulate(self, cell, name, x, y, neg=0):
        """cell += -(x * y) or +(x * y); the first write reads the constant half."""
        if cell.writer is None:
            return self.new_op(name, ("cell", cell, CONST), 0, x, y, neg, dest=("other",))
        return self.new_op(name, ("cell", cell, WORK), 0, x, y, neg, dest=("same",))

    def inject(self, p, q, value, label):
        """A current source from p to q into the right-hand side."""
        self.accumulate(self.cell(("R", p)), "R%d-%s" % (p, label), ("value", value), ONE, neg=1)
        if q is not None:
            self.accumulate(self.cell(("R", q)), "R%d+%s" % (q, label), ("value", value), ONE)

    def backward_row(self, node, later, solution, capture_index):
        """x(node) = y(node) - sum of u(node, j) x(j); None when it ends in a capture."""
        rhs_cell = self.cell(("R", node))
        accumulator = self.value("s%d" % node)
        accumulator.local = True
        self.new_op("s%d" % node, ("cell", rhs_cell, WORK), 1, ONE, ZERO, dest=("value", accumulator))
        self.depend(solution[later[-1]].producer, accumulator.producer, 0)
        terms = sorted(later, key=lambda other: -self.position[other])
        for count, other in enumerate(terms):
            cell = self.cell(("O",) + self.pair(node, other))
            last = count == len(terms) - 1
            if last and capture_index is not None:
                self.new_op("x%d" % node, ("cell", cell, WORK), 1, ("value", solution[other]),
                            ("value", accumulator), neg=1, flag=("capture", capture_index))
                return None
            result = self.value("x%d" % node if last else "s%d.%d" % (node, count))
            result.local = not last
            self.new_op(result.name, ("cell", cell, WORK), 1, ("value", solution[other]),
                        ("value", accumulator), neg=1, dest=("value", result))
            accumulator = result
        return accumulator

    def capture_record(self, record, element, solution):
        """Capture a branch voltage, or a saturable branch's flux."""
        p, q = element.p, element.q
        if record >= len(self.network.saturable):
            if q is None:
                self.new_op("cap v%d" % record, ("one",), 1, ("value", solution[p]), ZERO,
                            flag=("capture", record))
            else:
                self.new_op("cap v%d" % record, ("one",), 1, ("value", solution[q]),
                            ("value", solution[p]), neg=1, flag=("capture", record))
            return
        flux_source = ("hist", 16 + 2 * record, 1)
        if q is None:
            op = self.new_op("flux%d" % record, flux_source, 0, ("value", solution[p]), ONE,
                             flag=("capture", record))
        else:
            voltage = self.value("v%d" % record)
            voltage.local = True
            self.new_op("v%d" % record, ("one",), 1, ("value", solution[q]),
                        ("value", solution[p]), neg=1, dest=("value", voltage))
            op = self.new_op("flux%d" % record, flux_source, 0, ("value", voltage), ONE,
                             flag=("capture", record))
        self.flux_captures.append(op)

    def ensure_work(self, cell):
        if cell.writer is None:
            self.new_op("init " + cell.name, ("cell", cell, CONST), 1, ONE, ZERO, dest=("other",))

    # program

    def build(self):
        network = self.network
        dt = network.dt
        neighbors = self.neighbors

        # constant parts of the matrix
        diagonal = {node: 0.0 for node in range(network.size)}
        off = {}
        terminal_at = {}
        for index, terminal in enumerate(network.terminals):
            if terminal.node in terminal_at:
                raise CompileError("two terminals on node %d" % terminal.node)
            terminal_at[terminal.node] = index
            diagonal[terminal.node] += terminal.conductance
        constant_branches = [(element.p, element.q, element.conductance)
                             for element in network.conductances]
        constant_branches += [(element.p, element.q, element.conductance(dt))
                              for element in network.linear]
        for p, q, conductance in constant_branches:
            diagonal[p] += conductance
            if q is not None:
                diagonal[q] += conductance
                key = self.pair(p, q)
                off[key] = off.get(key, 0.0) - conductance
        for node in range(network.size):
            self.cell(("D", node)).const = diagonal[node]
            rhs = self.cell(("R", node))
            if node in terminal_at:
                rhs.const = network.terminals[terminal_at[node]].conductance
        for node in self.order:
            for other in neighbors[node]:
                self.cell(("O",) + self.pair(node, other)).const = off.get(self.pair(node, other), 0.0)

        # start each terminal's right-hand-side entry with g V
        for node, index in sorted(terminal_at.items()):
            volt = self.load("V%d" % index, ("hist", index // 2, index % 2), local=True)
            cell = self.cell(("R", node))
            self.new_op("R%d+gV%d" % (node, index), ("cell", cell, CONST), 1,
                        ("value", volt), ZERO, dest=("other",))

        # stamp the saturable branches
        for branch, element in enumerate(network.saturable):
            conductance = self.load("G%d" % branch, ("cond", branch, 0))
            value = ("value", conductance)
            self.accumulate(self.cell(("D", element.p)), "D%d+G%d" % (element.p, branch), value, ONE)
            if element.q is not None:
                self.accumulate(self.cell(("D", element.q)), "D%d+G%d" % (element.q, branch), value, ONE)
                key = self.pair(element.p, element.q)
                self.accumulate(self.cell(("O",) + key), "O%d,%d-G%d" % (key + (branch,)), value, ONE, neg=1)
            flux_term = self.load("h%d" % branch, ("hist", 16 + 2 * branch, 1), local=True)
            source = self.value("Js%d" % branch)
            self.new_op("Js%d" % branch, ("cond", branch, 1), 0, value,
                        ("value", flux_term), dest=("value", source))
            self.inject(element.p, element.q, source, "Js%d" % branch)

        # inject the history sources of the linear branches
        for index, element in enumerate(network.linear):
            record = network.linear_record(index)
            source = self.load("J%d" % record, ("hist", 16 + 2 * record, 1))
            self.inject(element.p, element.q, source, "J%d" % record)

        # factorization
        pivots = {}
        row_values = {}
        scaled_values = {}
        rhs_values = {}
        for node in self.order:
            diagonal_cell = self.cell(("D", node))
            self.ensure_work(diagonal_cell)
            pivot = Pivot(node)
            pivot.op = diagonal_cell.writer
            pivot.op.flag = ("pivot", pivot)
            pivots[node] = pivot
            recip = ("recip", pivot)
            later = neighbors[node]
            for other in later:
                cell = self.cell(("O",) + self.pair(node, other))
                self.ensure_work(cell)
                unscaled = self.load("a%d,%d" % (node, other), ("cell", cell, WORK))
                self.depend(pivot.op, unscaled.producer, 1)
                unscaled.producer.group = pivot
                row_values[(node, other)] = unscaled
                scaled = self.value("u%d,%d" % (node, other))
                self.new_op("u%d,%d" % (node, other), ("cell", cell, WORK), 1, recip, ZERO,
                            dest=("same+value", scaled)).group = pivot
                scaled_values[(node, other)] = scaled
            rhs_cell = self.cell(("R", node))
            self.ensure_work(rhs_cell)
            scaled_rhs = self.value("y%d" % node)
            self.new_op("y%d" % node, ("cell", rhs_cell, WORK), 1, recip, ZERO,
                        dest=("same+value", scaled_rhs)).group = pivot
            rhs_values[node] = scaled_rhs
            for i in later:
                for j in later:
                    if self.position[i] > self.position[j]:
                        continue
                    target = self.cell(("D", i)) if i == j else self.cell(("O",) + self.pair(i, j))
                    self.accumulate(target, "upd%d:%d,%d" % (node, i, j),
                                    ("value", row_values[(node, i)]), ("value", scaled_values[(node, j)]), neg=1)
                self.accumulate(self.cell(("R", i)), "upd%d:R%d" % (node, i),
                                ("value", row_values[(node, i)]), ("value", scaled_rhs), neg=1)

        # consumers of each solution value
        consumers = {node: 0 for node in range(network.size)}
        for node in self.order:
            for other in neighbors[node]:
                consumers[other] += 1
        for element in network.linear + network.saturable:
            consumers[element.p] += 1
            if element.q is not None:
                consumers[element.q] += 1
        for node in terminal_at:
            consumers[node] += 1

        # backward substitution, each capture as soon as its values are known
        solution = {}
        records = [(network.linear_record(index), element) for index, element in enumerate(network.linear)]
        records += list(enumerate(network.saturable))
        captured = set()
        for node in reversed(self.order):
            later = neighbors[node]
            if not later:
                solution[node] = rhs_values[node]
            else:
                fused = node in terminal_at and consumers[node] == 1
                solution[node] = self.backward_row(node, later, solution,
                                                   16 + terminal_at[node] if fused else None)
            if node in terminal_at and solution[node] is not None:
                self.new_op("cap x%d" % node, ("one",), 1, ("value", solution[node]), ZERO,
                            flag=("capture", 16 + terminal_at[node]))
            for record, element in records:
                ends = [end for end in (element.p, element.q) if end is not None]
                if record in captured or any(end not in solution for end in ends):
                    continue
                captured.add(record)
                self.capture_record(record, element, solution)

        for capture in self.flux_captures:
            for reader in self.cond_readers:
                self.depend(reader, capture, 1)

        # pivot readers must follow the pivot by the reciprocal distance
        for pivot in pivots.values():
            for reader in pivot.readers:
                self.depend(pivot.op, reader, self.params["RECIP_DISTANCE"])
        self.pivots = pivots
        _rank(self.ops)
        return self.ops


# bank assignment

def assign_banks(cells, params, saturable_count, rotation=0, ops=()):
    """Place each cell in a factor bank word; return the word of the 1.0 constants.

    Ops that become ready together should read different banks, so that
    they can share a word: the readers of one reciprocal above all, then the
    successors of any one op. Each cell, in the order of first use, goes to
    the bank where it meets the fewest such partners already placed, then to
    the bank with the most free words, starting the count from bank rotation.
    """
    slot_words = params["SLOT_WORDS"]
    cond_word = params["COND_WORD"]
    reserved = {bank: set() for bank in range(4)}
    for branch in range(saturable_count):
        reserved[branch % 4].add(cond_word + branch // 4)
    one_word = None
    for word in range(slot_words - 1, -1, -1):
        if all(word not in reserved[bank] for bank in range(4)):
            one_word = word
            break
    for bank in range(4):
        reserved[bank].add(one_word)
    free = {bank: [word for word in range(slot_words) if word not in reserved[bank]] for bank in range(4)}
    ordered = sorted(cells.values(), key=lambda cell: (cell.first_use if cell.first_use is not None else 1 << 30,
                                                        cell.name))
    if sum(len(words) for words in free.values()) < len(ordered):
        raise CompileError("%d entries do not fit the factor banks" % len(ordered))

    # weigh the pairs of cells that should sit in different banks
    partners = {cell: {} for cell in ordered}

    def group(members, weight):
        members = [member for member in set(members) if member in partners]
        for first in members:
            for second in members:
                if first is not second:
                    partners[first][second] = partners[first].get(second, 0) + weight

    for op in ops:
        group([successor.source[1] for successor in op.succs if successor.source[0] == "cell"], 1)
        if op.flag is not None and op.flag[0] == "pivot":
            group([reader.source[1] for reader in op.flag[1].readers if reader.source[0] == "cell"], 8)

    rotation %= 4
    for cell in ordered:
        def cost(bank):
            meets = sum(weight for other, weight in partners[cell].items() if other.bank == bank)
            return (meets, -len(free[bank]), (bank - rotation) % 4)
        bank = min((bank for bank in range(4) if free[bank]), key=cost)
        cell.bank = bank
        cell.word = free[bank].pop(0)
        rotation = (bank + 1) % 4
    return one_word


# list scheduling

BCAST_RESERVE = 3
LANE_RESERVE = 1


def _rank(ops):
    """Number the ops in a topological order that keeps to their creation order."""
    waiting = {op: len(op.preds) for op in ops}
    heap = [op.index for op in ops if waiting[op] == 0]
    heapq.heapify(heap)
    rank = 0
    while heap:
        op = ops[heapq.heappop(heap)]
        op.rank = rank
        rank += 1
        for successor in op.succs:
            waiting[successor] -= 1
            if waiting[successor] == 0:
                heapq.heappush(heap, successor.index)
    if rank != len(ops):
        raise CompileError("the op graph has a cycle")


def _priorities(ops, extra=()):
    """Longest latency path from each op to the end of the schedule.

    extra holds (before, after, latency) edges that count for the priority
    only, such as the order in which the pivots share the reciprocals.
    """
    later = {op: [(successor, successor.preds[op]) for successor in op.succs] for op in ops}
    for before, after, latency in extra:
        later[before].append((after, latency))
    waiting = {op: len(later[op]) for op in ops}
    earlier = {op: [] for op in ops}
    for op in ops:
        for successor, latency in later[op]:
            earlier[successor].append(op)
    stack = [op for op in ops if waiting[op] == 0]
    done = 0
    while stack:
        op = stack.pop()
        op.priority = max((latency + successor.priority for successor, latency in later[op]), default=0)
        done += 1
        for predecessor in earlier[op]:
            waiting[predecessor] -= 1
            if waiting[predecessor] == 0:
                stack.append(predecessor)
    if done != len(ops):
        raise CompileError("the priority edges form a cycle")


def schedule(ops, params, target, seed=None, in_order=False, lanes=None, extra=()):
    """Place ops into words; return (rows, times).

    Every cycle at least MIN_DISTANCE after the last word, the ready ops are
    taken in priority order, each into the word if it keeps the rules of the
    word, finds a destination register and, for a pivot, a free reciprocal.
    The lanes are matched to the ops only once the word is complete, so that
    an op bound to the lane of its lane register still finds it. The word
    issues when one of its ops has no slack left against target, the issue
    time by which the last word should go, or when it is full. A pivot can
    take a reciprocal whose last readers go into the same word, because
    they still read the old value. A seed adds a small jitter to the
    priorities. In order, an op issues only after every op of a lower rank,
    which never runs out of registers when the ops in rank order do not, but
    packs words poorly. lanes defaults to the package's DEFAULT_LANES.
    """
    lanes = lanes or params["DEFAULT_LANES"]
    min_distance = params["MIN_DISTANCE"]
    _priorities(ops, extra)
    if in_order:
        ordered = sorted(ops, key=lambda op: op.rank)
    elif seed is None:
        ordered = sorted(ops, key=lambda op: (-op.priority, op.index))
    else:
        generator = random.Random(seed)
        jitter = {op: generator.random() for op in ops}
        ordered = sorted(ops, key=lambda op: (-op.priority - 3 * jitter[op], op.index))
    place = {op: number for number, op in enumerate(ordered)}

    # ops whose predecessors are all placed, in priority order, with the cycle from which they may go
    unplaced = {op: len(op.preds) for op in ops}
    earliest = {}
    candidates = [op for op in ordered if not op.preds]
    for op in candidates:
        earliest[op] = 0
    ranks = [op.rank for op in ops]
    heapq.heapify(ranks)
    placed_ranks = set()

    bcast_owner = [None] * params["BROADCASTS"]
    lane_owner = [[None] * params["LANE_REGS"] for _ in range(lanes)]
    buffer_owner = [None, None]
    buffer_last = [1]
    pending = {}
    rows = []
    times = []
    time = 0
    stalled = 0

    def ready(op):
        return op in earliest and earliest[op] <= time

    def plan():
        """Choose the ops of a word at this time without changing any state."""
        banks = set()
        used = {"hist": False, "flag": False}
        taken_bcast = set()
        freed_bcast = set()
        uses = {}
        entries = []
        chosen = set()
        buffers = set()
        oldest = ranks[0]

        def free_bcast():
            return [index for index in range(params["BROADCASTS"])
                    if (bcast_owner[index] is None or index in freed_bcast) and index not in taken_bcast]

        def free_lane(lane, own):
            return [index for index in range(params["LANE_REGS"])
                    if lane_owner[lane][index] is None or (lane, index) in own]

        def buffer_available(index):
            owner = buffer_owner[index]
            return owner is None or all(reader.time is not None or reader in chosen for reader in owner.readers)

        def lanes_of(trial):
            """Give each op a lane of its own among those that it allows, or return None."""
            if len(trial) > lanes:
                return None
            order = sorted(range(len(trial)), key=lambda index: len(trial[index]))
            taken = {}
            for index in order:
                lane = next((lane for lane in trial[index] if lane not in taken), None)
                if lane is None:
                    break
                taken[lane] = index
            else:
                return {index: lane for lane, index in taken.items()}

            # the most constrained ops first took a lane that another one needed: try every way
            taken = {}

            def assign(position):
                if position == len(order):
                    return True
                index = order[position]
                for lane in trial[index]:
                    if lane not in taken:
                        taken[lane] = index
                        if assign(position + 1):
                            return True
                        del taken[lane]
                return False

            if not assign(0):
                return None
            return {index: lane for lane, index in taken.items()}

        def take(op):
            """Add op to the word if it fits; return None, or the reason that it does not."""
            source = op.source[0]
            if source == "hist" and used["hist"]:
                return "hist"
            if op.flag is not None and used["flag"]:
                return "flag"
            bank = None
            if source == "cell":
                bank = op.source[1].bank
            elif source == "cond":
                bank = op.source[1] % 4
            elif source == "one":
                options = [candidate for candidate in range(4) if candidate not in banks]
                if not options:
                    return "bank"
                bank = options[0]
            if bank is not None and bank in banks:
                return "bank"

            # a lane-register operand fixes the lane; its register is free for the op's own result
            lane = None
            own = set()
            for operand in (op.x, op.y):
                if operand[0] == "value" and operand[1].local:
                    lane = operand[1].register[1]
                    if uses.get(operand[1], 0) + 1 == pending[operand[1]]:
                        own.add(operand[1].register[1:])
            allowed = {candidate: None for candidate in ([lane] if lane is not None else range(lanes))}

            # find a destination register, counting those that this word frees
            register = None
            if op.dest is not None and op.dest[0] in ("value", "same+value"):
                # the oldest op, and the readers of a reciprocal that a pivot waits for,
                # may take the last registers, so that the schedule always advances
                privileged = op.rank == oldest or (
                    op.group is not None and any(owner is op.group for owner in buffer_owner))
                if op.dest[1].local:
                    reserve = 0 if privileged else LANE_RESERVE
                    for candidate in list(allowed):
                        spare = free_lane(candidate, own)
                        if len(spare) > reserve:
                            allowed[candidate] = ("lane", candidate, spare[0])
                        else:
                            del allowed[candidate]
                    if not allowed:
                        return "register"
                else:
                    spare = free_bcast()
                    if len(spare) <= (0 if privileged else BCAST_RESERVE):
                        return "register"
                    register = ("bcast", spare[0])

            buffer = None
            if op.flag is not None and op.flag[0] == "pivot":
                for index in (1 - buffer_last[0], buffer_last[0]):
                    if index not in buffers and buffer_available(index):
                        buffer = index
                        break
                if buffer is None:
                    return "buffer"

            if lanes_of([entry[1] for entry in entries] + [allowed]) is None:
                return "lane"
            entries.append((op, allowed, bank, register, buffer))
            chosen.add(op)
            if buffer is not None:
                buffers.add(buffer)
            if bank is not None:
                banks.add(bank)
            if source == "hist":
                used["hist"] = True
            if op.flag is not None:
                used["flag"] = True
            if register is not None:
                taken_bcast.add(register[1])
            for operand in (op.x, op.y):
                if operand[0] == "value":
                    consumed = operand[1]
                    uses[consumed] = uses.get(consumed, 0) + 1
                    if uses[consumed] == pending[consumed] and consumed.register[0] == "bcast":
                        freed_bcast.add(consumed.register[1])
            return None

        def take_with_readers(op):
            """Take a pivot together with the last readers of a reciprocal that it can reuse."""
            for owner in buffer_owner:
                if owner is None:
                    continue
                late = [reader for reader in owner.readers if reader.time is None and reader not in chosen]
                if all(ready(reader) for reader in late):
                    for reader in late:
                        if take(reader) is not None:
                            break
                    else:
                        if take(op) is None:
                            return

        for op in candidates:
            if not ready(op) or op in chosen:
                continue
            if in_order and op.rank != oldest + len(entries):
                continue
            if take(op) == "buffer" and not in_order:
                take_with_readers(op)

        # give each op its lane, and a lane-register destination its register
        row = [None] * lanes
        choices = []
        assignment = lanes_of([entry[1] for entry in entries]) or {}
        for index, (op, allowed, bank, register, buffer) in enumerate(entries):
            lane = assignment[index]
            row[lane] = op
            choices.append((op, lane, bank, allowed[lane] or register, buffer))
        return row, choices

    def release(value):
        register = value.register
        if register[0] == "bcast":
            bcast_owner[register[1]] = None
        else:
            lane_owner[register[1]][register[2]] = None

    def commit(choices):
        # consumers first, so that a register freed here can be taken here
        for op, lane, bank, register, buffer in choices:
            for operand in (op.x, op.y):
                if operand[0] == "value":
                    consumed = operand[1]
                    pending[consumed] -= 1
                    if pending[consumed] == 0:
                        release(consumed)
        for op, lane, bank, register, buffer in choices:
            op.time = time
            op.lane = lane
            op.bank = bank
            candidates.remove(op)
            placed_ranks.add(op.rank)
            if register is not None:
                value = op.dest[1]
                value.register = register
                if register[0] == "bcast":
                    bcast_owner[register[1]] = value
                else:
                    lane_owner[register[1]][register[2]] = value
                pending[value] = len(value.consumers)
                if not value.consumers:
                    release(value)
            if buffer is not None:
                op.flag[1].buffer = buffer
                buffer_owner[buffer] = op.flag[1]
                buffer_last[0] = buffer
        while ranks and ranks[0] in placed_ranks:
            heapq.heappop(ranks)

        # release the successors whose predecessors are now all placed
        for op, *_ in choices:
            for successor in op.succs:
                unplaced[successor] -= 1
                if unplaced[successor] == 0:
                    earliest[successor] = max(pred.time + max(latency, 1)
                                              for pred, latency in successor.preds.items())
                    candidates.append(successor)
        candidates.sort(key=place.get)

    while ranks:
        row, choices = plan()
        if choices:
            urgent = any(target - op.priority <= time for op, *_ in choices)
            full = len(choices) == lanes
            overdue = bool(times) and time - times[-1] >= 15
            if urgent or full or overdue:
                commit(choices)
                rows.append(row)
                times.append(time)
                time += min_distance
                stalled = 0
                continue
        time += 1
        stalled += 1
        # registers and reciprocals free up only when a word issues, so nothing will change
        if stalled > 400 or (not choices and all(earliest[op] < time for op in candidates)):
            names = sorted(op.name for op in ops if op.time is None)[:12]
            raise CompileError("scheduler stalled with %d ops left: %s" % (len(ranks), ", ".join(names)))
    return rows, times


def finish_words(rows, times):
    """Add empty words where a gap exceeds 15 cycles; return rows, times, distances."""
    out_rows = []
    out_times = []
    for row, time in zip(rows, times):
        if out_times:
            while time - out_times[-1] > 15:
                out_rows.append([None] * len(row))
                out_times.append(out_times[-1] + 15)
        out_rows.append(row)
        out_times.append(time)
    distances = [later - earlier for earlier, later in zip(out_times, out_times[1:])] + [0]
    return out_rows, out_times, distances


def priority_edges(builder, ops, params, captures=True):
    """Edges that count for the priorities only, for two resources that paths miss.

    The pivots share two reciprocals, so in the order of elimination each
    pivot waits for the one two places before it and for that pivot's
    readers. With captures, the captures, which can take only one place a
    word, are chained at the least issue distance in the order in which
    their operands can be ready, saturable fluxes first among equals.
    """
    edges = []
    sequence = [builder.pivots[node] for node in builder.order]
    for earlier, later in zip(sequence, sequence[2:]):
        edges.append((earlier.op, later.op, params["RECIP_DISTANCE"]))
        for reader in earlier.readers:
            edges.append((reader, later.op, 0))
    if captures:
        ready = {}
        for op in sorted(ops, key=lambda candidate: candidate.rank):
            ready[op] = max((ready[pred] + max(latency, 1) for pred, latency in op.preds.items()), default=0)
        flagged = [op for op in ops if op.flag is not None and op.flag[0] == "capture"]
        flagged.sort(key=lambda op: (ready[op], op not in builder.flux_captures, op.index))
        for earlier, later in zip(flagged, flagged[1:]):
            edges.append((earlier, later, params["MIN_DISTANCE"]))
    return edges


def step_cycles(program):
    """Cycles that every slot needs for MAX_SOLVES solves when all start together."""
    return timing.shared_step(program.distances, program.params, history_items(program.network, program.params))


MODES = ("plain", "reordered", "pivots", "captures")


def _attempt(network, params, variant, rotation, mode, slack, seed, in_order=False):
    """Compile with one setting of the search; mode says how much of the pivot plan to use."""
    order, neighbors = eliminate(network, variant)
    if mode != "plain":
        order, _ = pivot_order(order, neighbors, params)
        neighbors = fill(network, order)
    builder = _Builder(network, order, neighbors, params)
    ops = builder.build()
    one_word = assign_banks(builder.cells, params, len(network.saturable), rotation, ops)
    extra = []
    if mode in ("pivots", "captures"):
        extra = priority_edges(builder, ops, params, mode == "captures")
    _priorities(ops, extra)
    target = 0 if slack is None else max(op.priority for op in ops) + slack
    rows, times = schedule(ops, params, target, seed=seed, in_order=in_order, extra=extra)
    rows, times, distances = finish_words(rows, times)
    return Program(network, order, neighbors, builder.cells, ops, rows, times,
                   distances, one_word, params, tree_height(order, neighbors))


def compile_network(network, params=None, check=True):
    """Compile a network into the schedule that a slot runs once per solve.

    The schedule assembles the working matrix and the right-hand side,
    factors the matrix by sparse LU with the right-hand side as an extra
    column, solves backwards and captures the results:

    - The nodal matrix is symmetric, so only its upper triangle in
      elimination order is kept. Pivot k scales its row by the pivot's
      reciprocal (U is stored pre-scaled, with a unit diagonal) and updates
      a(i, j) -= a(k, i) u(k, j) for i <= j in the row, and b(i) -= a(k, i)
      u(k, rhs), which is the forward substitution.
    - Each entry of the matrix or the right-hand side is a factor bank word
      with the entry's constant part in the low half and the working value
      in the high half. The first op of a solve that touches an entry reads
      the constant half and writes the other half, so every solve starts
      from the constants.
    - A saturable branch's conductance word is read only in the assembly,
      before the first flux capture, because the curve search rewrites it
      during the solve.
    - The backward substitution sums each row in a lane register while the
      scaled U entries stream from the banks as multiplicands and the
      solution values come from broadcast entries.

    The nodes go in minimum-degree order, rearranged so that the pivots
    keep both reciprocals busy (see pivot_order). The ops are
    list-scheduled into words by their longest path to the end, under every
    rule of the op format and the issue distances of the RTL package. A
    first search runs over four minimum-degree orders, two bank rotations,
    four uses of the pivot plan (MODES) and three issue targets. A second
    one tries eight priority jitters and four targets on the three best of
    those settings. The schedule kept is the one with which four slots
    finish their solves soonest on the sequencer (step_cycles), then the
    one with the fewest words and then the shortest. With check, a schedule
    that breaks a limit of check_limits raises CompileError.
    """
    params = params or params_module.get()
    network.validate()
    found = []
    settings = {}

    def keep(program):
        key = (step_cycles(program), program.word_count, program.span)
        found.append((key, len(found), program))
        return key

    for variant in range(4):
        for rotation in (0, 2):
            for mode in MODES:
                for slack in (None, 0, 15):
                    try:
                        key = keep(_attempt(network, params, variant, rotation, mode, slack, None))
                    except CompileError:
                        continue
                    setting = (variant, rotation, mode)
                    settings[setting] = min(settings.get(setting, key), key)
    for setting in sorted(settings, key=settings.get)[:3]:
        for seed in range(8):
            for slack in (0, 8, 15, 25):
                try:
                    keep(_attempt(network, params, *setting, slack, seed))
                except CompileError:
                    continue
    if not found:
        for variant in range(4):
            try:
                keep(_attempt(network, params, variant, 0, "plain", None, None, in_order=True))
                break
            except CompileError:
                continue
    if not found:
        raise CompileError("%s: no schedule fits the registers" % network.name)
    program = min(found, key=lambda entry: entry[:2])[2]
    if check:
        problems = check_limits(program)
        if problems:
            raise CompileError("%s: %s" % (network.name, "; ".join(problems)))
    return program


# budget

def history_items(network, params=None):
    """Records and terminals that the history unit visits after a slot's last solve."""
    params = params or params_module.get()
    return len(network.saturable) + len(network.linear) + params["TERMINALS"]


def solve_cycles(params=None):
    """Cycles a solve that the throughput requirement allows at the package's lane count."""
    params = params or params_module.get()
    return LANE_CYCLES_PER_SOLVE // params["DEFAULT_LANES"]


def word_budget(network, params=None, holds=None):
    """Words per solve that keep four slots of four solves inside one step.

    The issue pipeline takes one word a cycle, so the words of all solves,
    the held cycles and what no word can overlap must fit the step: the
    start of the first slot, the end wait of the last solve and the history
    and NORTON work of the last slot. Returns (budget, table) where table
    lists the terms of the derivation.
    """
    params = params or params_module.get()
    contexts = params["CONTEXTS"]
    solves = params["MAX_SOLVES"]
    step = solve_cycles(params) * contexts * solves
    if holds is None:
        holds = contexts * (solves - 1)
    start = timing.START_LATENCY
    end_wait = params["END_WAIT"]
    tail = (timing.HISTORY_START + 2 * history_items(network, params) + timing.HISTORY_FILL
            + timing.NORTON_CYCLES)
    available = step - holds - start - end_wait - tail
    budget = available // (contexts * solves)
    table = [("cycles per step for %d solves" % (contexts * solves), step),
             ("restamp holds (one per re-solve)", -holds),
             ("start of the step to the first word", -start),
             ("END_WAIT after the last word", -end_wait),
             ("history and NORTON work of the last slot", -tail),
             ("words per solve", budget)]
    return budget, table


def check_limits(program, network=None):
    """Problems of a schedule against the throughput requirement, empty when it meets it.

    A slot alone must fit its MAX_SOLVES solves into a step of solve_cycles
    a solve and slot, the words must fit the budget, and CONTEXTS slots that
    start together must finish within the step on the sequencer.
    """
    params = program.params
    budget, _ = word_budget(network or program.network, params)
    step = solve_cycles(params) * params["CONTEXTS"] * params["MAX_SOLVES"]
    alone = step // params["CONTEXTS"]
    problems = []
    if program.span > alone:
        problems.append("critical path %d cycles exceeds %d" % (program.span, alone))
    if program.word_count > budget:
        problems.append("%d words exceed the budget of %d" % (program.word_count, budget))
    shared = step_cycles(program)
    if shared > step:
        problems.append("%d slots of %d solves take %d cycles, more than %d"
                        % (params["CONTEXTS"], params["MAX_SOLVES"], shared, step))
    return problems
