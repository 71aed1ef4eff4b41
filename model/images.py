"""Memory images of a configured slot."""

from dataclasses import dataclass

import numpy as np

from . import fp32, packets
from .engine import Engine
from .network import branch_voltage

f32 = fp32.bits


@dataclass
class SlotImage:
    slot: int
    fact: dict          # (bank, physical word) -> 64-bit word
    hist: list          # 64 words
    curve_bp: dict      # index -> 64-bit word
    seg_cond: dict
    slot_config: int
    segments: int


def pack(low, high):
    return (low & 0xFFFFFFFF) | (high & 0xFFFFFFFF) << 32


def masks(network):
    saturable = (1 << len(network.saturable)) - 1
    linear = 0
    for index in range(len(network.linear)):
        linear |= 1 << network.linear_record(index)
    terminals = (1 << len(network.terminals)) - 1
    return saturable, linear, terminals


def slot_config(network, base):
    saturable, linear, terminals = masks(network)
    return base | saturable << 8 | linear << 16 | terminals << 32


def segment_word(segment):
    return pack(f32(segment.conductance), f32(segment.offset))


def breakpoint_word(segment):
    return pack(f32(segment.lower), f32(segment.upper))


def build(program, state, slot, base, params=None):
    """Images for one slot from a compiled program and a float64 state."""
    network = program.network
    params = params or program.params
    slot_words = params["SLOT_WORDS"]
    cond_word = params["COND_WORD"]

    # fill the factor banks
    fact = {}
    for bank in range(4):
        for word in range(slot_words):
            fact[(bank, slot_words * slot + word)] = 0
    for cell in program.cells.values():
        fact[(cell.bank, slot_words * slot + cell.word)] = pack(f32(cell.const), 0)
    for bank in range(4):
        fact[(bank, slot_words * slot + program.one_word)] = pack(fp32.ONE, 0)
    for branch, element in enumerate(network.saturable):
        segment = element.curve.segments[state.segments[branch]]
        fact[(branch % 4, slot_words * slot + cond_word + branch // 4)] = segment_word(segment)

    # fill the history bank
    hist = [0] * 64
    volts = [f32(volt) for volt in state.volts] + [0] * (6 - len(state.volts))
    for word in range(3):
        hist[word] = pack(volts[2 * word], volts[2 * word + 1])
        hist[3 + word] = hist[word]
    conductances = [f32(terminal.conductance) for terminal in network.terminals]
    conductances += [0] * (6 - len(conductances))
    nodes = state.nodes or [0.0] * network.size
    previous = [f32(nodes[terminal.node]) for terminal in network.terminals]
    previous += [0] * (6 - len(previous))
    nortons = [fp32.fma(conductances[k], previous[k], 0, neg_product=True)[0] for k in range(6)]
    for word in range(3):
        hist[6 + word] = pack(conductances[2 * word], conductances[2 * word + 1])
        hist[9 + word] = pack(previous[2 * word], previous[2 * word + 1])
        hist[12 + word] = pack(nortons[2 * word], nortons[2 * word + 1])
    for branch, element in enumerate(network.saturable):
        segment = element.curve.segments[state.segments[branch]]
        flux = state.flux_terms[branch] - branch_voltage(nodes, element.p, element.q)
        hist[16 + 2 * branch] = pack(f32(segment.conductance), f32(state.flux_terms[branch]))
        hist[17 + 2 * branch] = pack(f32(flux), 0)
    for index, element in enumerate(network.linear):
        record = network.linear_record(index)
        conductance = element.conductance(network.dt)
        voltage = branch_voltage(nodes, element.p, element.q)
        hist[16 + 2 * record] = pack(f32(conductance), f32(state.sources[index]))
        hist[17 + 2 * record] = pack(f32(voltage), f32(state.currents[index]))

    # repeat the last segment into the unused ones
    curve_bp = {}
    seg_cond = {}
    for branch, element in enumerate(network.saturable):
        segments = element.curve.segments
        for number in range(8):
            segment = segments[min(number, len(segments) - 1)]
            index = 64 * slot + 8 * branch + number
            curve_bp[index] = breakpoint_word(segment)
            seg_cond[index] = segment_word(segment)

    segments_value = sum(segment << (3 * branch) for branch, segment in enumerate(state.segments))
    return SlotImage(slot, fact, hist, curve_bp, seg_cond, slot_config(network, base), segments_value)


def schedule_halves(words):
    """Schedule words as 64-bit halves, low half first."""
    halves = []
    for word in words:
        halves.append(word & ((1 << 64) - 1))
        halves.append(word >> 64)
    return halves


def config_blocks(image, schedule_base=None, schedule_words=None):
    """(address, words) blocks that write the image, in CONFIG_WRITE order."""
    slot = image.slot
    blocks = []
    if schedule_words is not None:
        blocks.append((packets.sched_address(2 * schedule_base), schedule_halves(schedule_words)))
    for bank in range(4):
        words = [image.fact[(bank, 32 * slot + word)] for word in range(32)]
        blocks.append((packets.fact_address(bank, 32 * slot), words))
    blocks.append((packets.hist_address(slot, 0), list(image.hist)))
    for memory, base in ((image.curve_bp, packets.CURVE_BP_BASE), (image.seg_cond, packets.SEG_COND_BASE)):
        indexes = sorted(memory)
        start = indexes[0]
        blocks.append((base + start, [memory[index] for index in range(start, indexes[-1] + 1)]))
    blocks.append((packets.REG_SLOT_CONFIG + slot, [image.slot_config]))
    blocks.append((packets.REG_SEGMENTS + slot, [image.segments]))
    return blocks


def load_engine(engine, image, schedule_base=None, schedule_words=None):
    for address, words in config_blocks(image, schedule_base, schedule_words):
        engine.load(address, words)


def reference_captures(program, engine, slot):
    """Solve the slot's current matrix in float64 from the engine's memories.

    Returns (terminal voltages, record values) that one solve should capture.
    """
    network = program.network
    params = program.params
    size = network.size
    matrix = np.zeros((size, size))
    rhs = np.zeros(size)
    hist = engine.hist[slot]
    active = engine.active_set[slot]

    def half(word, which):
        return fp32.value((word >> (32 * which)) & 0xFFFFFFFF)

    volts = []
    for terminal in range(6):
        volts.append(half(hist[3 * active + terminal // 2], terminal % 2))

    # take the constant cells as stored
    for (kind, *nodes), cell in program.cells.items():
        const = half(engine.fact[cell.bank][32 * slot + cell.word], 0)
        if kind == "D":
            matrix[nodes[0], nodes[0]] += const
        elif kind == "O":
            matrix[nodes[0], nodes[1]] += const
            matrix[nodes[1], nodes[0]] += const
    for index, terminal in enumerate(network.terminals):
        rhs[terminal.node] += half(hist[6 + index // 2], index % 2) * volts[index]
    for index, element in enumerate(network.linear):
        record = network.linear_record(index)
        source = half(hist[16 + 2 * record], 1)
        rhs[element.p] -= source
        if element.q is not None:
            rhs[element.q] += source
    for branch, element in enumerate(network.saturable):
        word = engine.fact[branch % 4][32 * slot + params["COND_WORD"] + branch // 4]
        conductance, offset = half(word, 0), half(word, 1)
        flux_term = half(hist[16 + 2 * branch], 1)
        matrix[element.p, element.p] += conductance
        if element.q is not None:
            matrix[element.q, element.q] += conductance
            matrix[element.p, element.q] -= conductance
            matrix[element.q, element.p] -= conductance
        source = conductance * flux_term + offset
        rhs[element.p] -= source
        if element.q is not None:
            rhs[element.q] += source
    nodes = np.linalg.solve(matrix, rhs)
    terminals = [nodes[terminal.node] for terminal in network.terminals]
    records = {}
    for branch, element in enumerate(network.saturable):
        records[branch] = half(hist[16 + 2 * branch], 1) + branch_voltage(nodes, element.p, element.q)
    for index, element in enumerate(network.linear):
        records[network.linear_record(index)] = branch_voltage(nodes, element.p, element.q)
    return nodes, terminals, records


def check_solve(program, state, tolerance=1e-5):
    """Run one solve of the program in the model and compare it with numpy.

    Returns the largest error of a captured value, relative to the largest
    node voltage (or to the flux itself, for a flux). Raises AssertionError
    above tolerance.
    """
    engine = Engine()
    image = build(program, state, 0, 0)
    load_engine(engine, image, 0, program.encoded())
    engine.control = 1
    masks_now = engine.slot_masks(0)
    nodes, terminals, records = reference_captures(program, engine, 0)
    engine.run_schedule(0, masks_now)
    hist = engine.hist[0]
    scale = max(abs(value) for value in nodes)
    worst = 0.0
    for index, expected in enumerate(terminals):
        got = fp32.value((hist[9 + index // 2] >> (32 * (index % 2))) & 0xFFFFFFFF)
        worst = max(worst, abs(got - expected) / scale)
    for record, expected in records.items():
        got = fp32.value(hist[17 + 2 * record] & 0xFFFFFFFF)
        worst = max(worst, abs(got - expected) / max(scale, abs(expected)))
    if worst > tolerance:
        raise AssertionError("solve error %.3g exceeds %.3g" % (worst, tolerance))
    return worst
