#!/usr/bin/env python3
"""Test cases for the testbench."""

import argparse
import dataclasses
import functools
import math
import os
import random
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import numpy as np  # noqa: E402

from model import casegen, compiler, fp32, images, isa, network, packets, params, transformer  # noqa: E402
from model.casegen import CaseError, Session  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "tests", "cases")

STEP = 1600
FULL_LANES = 4
f32 = fp32.bits

CASES = []


def case(function):
    CASES.append(function)
    return function


# shared models

@functools.lru_cache(maxsize=None)
def transformer_program():
    return compiler.compile_network(transformer.build())


def step_volts(step, magnitude=1.0, angle=0.0, start=0.0):
    return [f32(volt) for volt in transformer.terminal_voltages(start + step * network.DT, magnitude, angle)]


def configure(session, slot, program, state, base, schedule=True):
    """Write a slot's memories and registers."""
    image = images.build(program, state, slot, base)
    words = program.encoded() if schedule else None
    session.write_blocks(images.config_blocks(image, base if schedule else None, words))
    return image


def enable(session, mask):
    session.write(packets.REG_CONTROL, [mask])


def expect_registers(session, slot=None, tag=0x100):
    """Read back the counters and flags at the end of a case."""
    session.read(packets.REG_STATE, 6, tag)
    if slot is not None:
        session.read(packets.REG_SLOT_STATUS + slot, 1, tag + 1)
    else:
        session.read(packets.REG_SLOT_STATUS, 4, tag + 1)


def read_history(session, slot, tag=0x200):
    """Read a slot's history bank in five requests."""
    for start in range(0, 64, 15):
        count = min(15, 64 - start)
        session.read(packets.hist_address(slot, start), count, tag + start)


# cases

@case
def config_readback():
    """CONFIG_WRITE and STATUS_READ of every memory and register.

    Several words of each memory are written and read back, among them both
    halves of schedule words and the last word of every range; every
    writable register is written and every register is read. Reads of 15
    words, of 16 and of 0 words, reads that leave the map, and writes to a
    register address without a register and to an address outside the map
    check the reply codes and the dropped-write count. Last, every register
    address other than the writable registers is written with ones, ERRORS is
    read after each packet, and the writable registers are read back.
    """
    session = Session("config_readback")
    generator = random.Random(1)

    def words(count):
        return [generator.getrandbits(64) for _ in range(count)]

    blocks = [
        (packets.CURVE_BP_BASE, words(4)),
        (packets.CURVE_BP_BASE + 252, words(4)),
        (packets.SEG_COND_BASE, words(4)),
        (packets.SEG_COND_BASE + 252, words(4)),
        (packets.SCHED_BASE, words(6)),
        (packets.SCHED_BASE + 254, words(4)),
        (packets.SCHED_BASE + 508, words(4)),
    ]
    for slot in range(4):
        blocks.append((packets.hist_address(slot, 0), words(3)))
        blocks.append((packets.hist_address(slot, 61), words(3)))
    for bank in range(4):
        blocks.append((packets.fact_address(bank, 0), words(2)))
        blocks.append((packets.fact_address(bank, 63), words(2)))
        blocks.append((packets.fact_address(bank, 126), words(2)))
    for address, values in blocks:
        session.write(address, values)
    session.sync()

    tag = 0x10
    for address, values in blocks:
        session.read(address, len(values), tag)
        tag += 1

    # write and read 15 words
    session.write(packets.hist_address(2, 20), words(15))
    session.read(packets.hist_address(2, 20), 15, tag)
    tag += 1

    # set only bits that the registers ignore, then every writable register
    session.write(packets.REG_CONTROL, [0xFFFFFFFFFFFFFFF0])
    session.write(packets.REG_FLAGS, [0xF])
    for slot in range(4):
        session.write(packets.REG_SLOT_CONFIG + slot, [generator.getrandbits(64)])
        session.write(packets.REG_SEGMENTS + slot, [generator.getrandbits(64)])
    session.read(packets.REG_ID, 8, tag)
    session.read(packets.REG_SLOT_CONFIG, 4, tag + 1)
    session.read(packets.REG_SLOT_STATUS, 4, tag + 2)
    session.read(packets.REG_SEGMENTS, 4, tag + 3)
    session.write(packets.REG_CONTROL, [0x5])
    session.read(packets.REG_CONTROL, 1, tag + 4)
    session.write(packets.REG_CONTROL, [0x0])
    session.read(packets.REG_CONTROL, 1, tag + 5)
    tag += 6

    # read bad counts and addresses
    session.read(packets.REG_ID, 15, tag)
    session.read(packets.REG_ID, 16, tag + 1)
    session.read(packets.REG_ID, 0, tag + 2)
    session.read(packets.REG_SEGMENTS + 3, 31, tag + 3)
    session.read(0x100, 1, tag + 4)
    session.read(0xFA, 10, tag + 5)
    session.read(packets.CURVE_BP_BASE + 250, 7, tag + 6)
    session.read(packets.hist_address(0, 64), 1, tag + 7)
    session.read(packets.hist_address(3, 60), 5, tag + 8)
    session.read(packets.fact_address(3, 127), 2, tag + 9)
    session.read(packets.SCHED_BASE + 511, 2, tag + 10)
    session.read(0x00060000, 1, tag + 11)
    session.read(0xFFFFFFFF, 1, tag + 12)
    tag += 13

    # write where nothing can be written
    session.write(0x08, [0x1234])
    session.write(packets.REG_SEGMENTS + 4, [0x5678])
    session.write(0x00060000, [0x9ABC])
    session.write(packets.REG_ID, [0])
    session.read(0x08, 1, tag)
    session.read(packets.REG_SEGMENTS + 4, 1, tag + 1)
    session.read(packets.REG_ID, 8, tag + 2)
    tag += 3

    # write ones to every address but the writable registers
    writable = {packets.REG_CONTROL, packets.REG_FLAGS}
    for slot in range(4):
        writable.update((packets.REG_SLOT_CONFIG + slot, packets.REG_SEGMENTS + slot))
    runs = []
    for address in range(0x100):
        if address in writable:
            continue
        if runs and runs[-1][-1] == address - 1 and len(runs[-1]) < packets.MAX_PAYLOAD:
            runs[-1].append(address)
        else:
            runs.append([address])
    for run in runs:
        session.write(run[0], [0xFFFFFFFFFFFFFFFF] * len(run))
        session.read(packets.REG_ERRORS, 1, tag)
        tag += 1

    # read back the writable registers
    session.read(packets.REG_CONTROL, 1, tag)
    session.read(packets.REG_FLAGS, 1, tag + 1)
    session.read(packets.REG_SLOT_CONFIG, 4, tag + 2)
    session.read(packets.REG_SEGMENTS, 4, tag + 3)
    session.drain()
    session.end()
    return session


@case
def single_step():
    """One slot with the transformer model and one step of one solve.

    The step starts from the unsaturated steady state, so every flux stays
    inside its segment. The NORTON packet, the counters and the history bank
    after the history update are checked.
    """
    program = transformer_program()
    net = program.network
    session = Session("single_step")
    state = transformer.phasor_state(net)
    configure(session, 0, program, state, 0)
    enable(session, 0x1)
    session.sync()
    session.send(packets.voltage(0, 1, step_volts(0)))
    session.wait(100)
    session.strobe(1)
    session.drain()
    expect_registers(session, 0)
    read_history(session, 0)
    session.drain()
    session.end()
    return session


def crossing_state(net, branch, breakpoint, steps_ahead=0, magnitude=1.0, angle=0.0):
    """Steady state plus a standing flux that takes one branch across a knee.

    The flux of the branch reaches the breakpoint (V*s) halfway through step
    steps_ahead, by the branch voltage of the unsaturated steady state.
    """
    base = transformer.phasor_state(net, magnitude, angle)
    element = net.saturable[branch]
    voltage = network.branch_voltage(base.nodes, element.p, element.q)
    flux_before = base.flux_terms[branch] - voltage
    scale = 2.0 / net.dt
    wanted = breakpoint * scale - voltage * (2 * steps_ahead + 1)
    offsets = [0.0] * len(net.saturable)
    offsets[branch] = (wanted - flux_before) / scale
    return transformer.phasor_state(net, magnitude, angle, offsets)


def knee(branch_curve, index):
    """Upper breakpoint of a curve's segment, in V*s."""
    return branch_curve.segments[index].upper * network.DT / 2.0


def conductance_word_address(slot, branch, params):
    word = params["SLOT_WORDS"] * slot + params["COND_WORD"] + branch // 4
    return packets.fact_address(branch % 4, word)


def force_segment(session, slot, branch, segment, program):
    """Move a branch to another segment from the host, as an initial state."""
    engine = session.engine
    segments = list(engine.segments[slot])
    segments[branch] = segment
    value = sum(number << (3 * index) for index, number in enumerate(segments))
    curve = program.network.saturable[branch].curve
    word = images.segment_word(curve.segments[min(segment, len(curve.segments) - 1)])
    session.write(conductance_word_address(slot, branch, engine.params), [word])
    session.write(packets.REG_SEGMENTS + slot, [value])


@case
def saturation():
    """Steps that cross knees and re-solve, on one slot.

    Leg a carries a standing flux that it pushes across the 1.1 per-unit knee
    in the first step, where both the conductance and the offset of the
    segment change, so the offset of the restamp reaches the NORTON packet
    (two solves). Before each later step the host puts leg a two, three and
    four segments below its flux, which gives three solves, four solves that
    converge and four solves that do not converge.
    """
    program = transformer_program()
    net = program.network
    session = Session("saturation")
    leg = net.saturable[0].curve
    state = crossing_state(net, 0, knee(leg, 4))
    configure(session, 0, program, state, 0)
    enable(session, 0x1)
    session.sync()
    expected_solves = [2, 3, 4, 4]
    for step, below in enumerate([0, 2, 3, 4]):
        if below:
            current = session.engine.segments[0][0]
            force_segment(session, 0, 0, current - below, program)
        session.send(packets.voltage(0, step + 1, step_volts(step)))
        session.wait(100)
        session.strobe(step + 1)
        session.drain()
        result = session.step_results[-1]
        if result.solves != expected_solves[step] or result.converged != (step < 3):
            raise CaseError("step %d took %d solves" % (step + 1, result.solves))
    expect_registers(session, 0)
    session.read(packets.REG_SOLVES, 2, 0x120)
    session.read(packets.REG_SEGMENTS, 1, 0x122)
    read_history(session, 0)
    session.drain()
    session.end()
    return session


WORKLOAD_STEPS = 8


def workload_step(package=None):
    """Strobe interval of the workload, STEP scaled from four lanes to the package's lane count."""
    lanes = (package or params.get())["DEFAULT_LANES"]
    return math.ceil(STEP * FULL_LANES / lanes)


@dataclasses.dataclass(frozen=True)
class RingingSlot:
    crest: float          # ringing crest, per unit of the phase peak
    angle: float          # ringing angle of phase a, rad
    leg: int              # tabulated leg and its operating flux, per unit of the rated flux
    leg_flux: float
    yoke: int             # tabulated yoke and its operating flux, per unit of its own rating
    yoke_flux: float
    widths: tuple         # swing of one step, in segment widths, for the leg and the yoke


# One leg and one yoke of each slot sit at a knee of their curves. A swing of
# three widths crosses three breakpoints either way. A swing of four widths
# crosses four below the operating flux, and those steps do not converge.
WORKLOAD_SLOTS = [
    RingingSlot(1.2, 0.0, 0, 1.1, 3, 1.1, (3, 3)),
    RingingSlot(1.5, 2 * math.pi / 3, 1, -1.1, 4, -1.1, (3, 3)),
    RingingSlot(1.0, -math.pi / 6, 0, 0.4, 3, 0.4, (3, 3)),
    RingingSlot(1.5, -2 * math.pi / 3, 2, -0.4, 4, 0.4, (4, 3)),
]

YOKE_LEGS = {3: (0, 1), 4: (1, 2)}


def operating_fluxes(slot):
    """Operating flux (V*s) of each saturable branch of a workload slot.

    The leg fluxes sum to zero, as the weak zero-sequence path of a
    three-limb core keeps them, and each yoke carries the difference of its
    legs.
    """
    setting = WORKLOAD_SLOTS[slot]
    first, second = YOKE_LEGS[setting.yoke]
    matrix = np.zeros((3, 3))
    matrix[0] = 1.0
    matrix[1, setting.leg] = 1.0
    matrix[2, first] = 1.0
    matrix[2, second] = -1.0
    wanted = [0.0, setting.leg_flux, setting.yoke_flux * math.sqrt(3.0)]
    legs = list(np.linalg.solve(matrix, wanted) * transformer.RATED_FLUX)
    return legs + [legs[0] - legs[1], legs[1] - legs[2]]


def step_swings(slot):
    """Flux (V*s) that one step at the ringing crest adds to each branch."""
    setting = WORKLOAD_SLOTS[slot]
    return [voltage * network.DT / 2.0 for voltage in transformer.ringing_crests(setting.crest, setting.angle)]


def workload_network(slot):
    """The transformer with the tabulated curves of a workload slot."""
    setting = WORKLOAD_SLOTS[slot]
    centers = operating_fluxes(slot)
    swings = step_swings(slot)
    curves = {}
    for branch, widths in zip((setting.leg, setting.yoke), setting.widths):
        realistic = transformer.leg_curve() if branch < 3 else transformer.yoke_curve()
        curves[branch] = transformer.tabulate(realistic, centers[branch], abs(swings[branch]) / widths)
    return transformer.build("workload slot %d" % slot, curves=curves)


def workload_state(net, slot):
    """Starting state of a workload slot on the curves of net.

    Each flux starts one crest step below its operating flux, in the sense
    of its swing, so that the steps take it to the operating flux, one swing
    beyond it, back, one swing short of it and so on.
    """
    setting = WORKLOAD_SLOTS[slot]
    fluxes = [center - swing for center, swing in zip(operating_fluxes(slot), step_swings(slot))]
    volts = transformer.ringing_voltages(0, setting.crest, setting.angle)
    return transformer.standing_state(net, fluxes, volts)


def workload_states(net):
    """Starting states of the four workload slots on the curves of net."""
    return [workload_state(net, slot) for slot in range(len(WORKLOAD_SLOTS))]


def ringing_volts(slot, step):
    setting = WORKLOAD_SLOTS[slot]
    return [f32(volt) for volt in transformer.ringing_voltages(step, setting.crest, setting.angle)]


@case
def workload():
    """The sustained workload on four slots, a stress case.

    Four transformers share one schedule and run eight steps, with the
    VOLTAGE packets of step n + 1 sent while step n runs. The strobes come
    every workload_step cycles, which is also the deadline. That is 1,600
    cycles at four lanes. The throughput requirement scales with the lane
    count, so the step is scaled in the same way: at three lanes the tile
    serves three quarters of the four-lane load, with strobes every
    ceil(1,600 x 4 / 3) = 2,134 cycles. The operating case is chosen so that
    the throughput figure is measured at four solves per step. Each slot
    starts de-energized with standing fluxes in its core, and its terminals
    see a 125 kHz ringing of 1.0 to 1.5 per unit, as in a switching
    transient. One leg and one yoke of each slot have their curves
    tabulated around their operating flux (a knee) in segments a third or a
    quarter of one step's flux swing wide. Every step therefore crosses at
    least three segments and takes four solves with one or two restamps
    each, and the steps that cross four segments do not converge. A real
    transformer's flux moves by less than a thousandth of its peak in a 2 us
    step, so realistic operation is covered by single_step and saturation.

    The timing estimate brings every NORTON packet in at least 100 cycles
    before the deadline, or the case is not written, and the testbench
    checks the deadline on the RTL.
    """
    program = transformer_program()
    session = Session("workload")
    for slot in range(len(WORKLOAD_SLOTS)):
        slot_program = dataclasses.replace(program, network=workload_network(slot))
        state = workload_state(slot_program.network, slot)
        configure(session, slot, slot_program, state, 0, schedule=slot == 0)
    enable(session, 0xF)
    session.sync()
    interval = workload_step(session.params)
    session.set_deadline(interval)

    def send_volts(step):
        for slot in range(len(WORKLOAD_SLOTS)):
            session.send(packets.voltage(slot, step + 1, ringing_volts(slot, step)))

    send_volts(0)
    session.wait(100)
    for step in range(WORKLOAD_STEPS):
        session.strobe(step + 1)
        session.wait(100)
        if step + 1 < WORKLOAD_STEPS:
            send_volts(step + 1)
        session.wait(interval - 100 - casegen.STROBE_CYCLES)
    session.drain()

    # hold every step to four solves
    for result in session.step_results:
        if result.solves != 4:
            raise CaseError("slot %d step %d took %d solves" % (result.slot, result.tag, result.solves))
    session.read(packets.REG_FLAGS, 5, 0x110)
    session.read(packets.REG_SLOT_STATUS, 4, 0x111)
    session.drain()
    session.end()
    return session


@case
def config_while_running():
    """Configuration packets while two slots run.

    A memory CONFIG_WRITE between the VOLTAGE packets of the next step is
    dropped and counted, a SEGMENTS write to a running slot is dropped and
    counted, register writes to an idle slot apply at once, and a
    SLOT_CONFIG write during a step changes the terminal mask only from the
    next step, which the NORTON packets show. Both slots keep the
    1,600-cycle deadline.
    """
    program = transformer_program()
    net = program.network
    session = Session("config_while_running")
    states = [transformer.phasor_state(net), transformer.phasor_state(net, 1.0, 0.5)]
    for slot in range(2):
        configure(session, slot, program, states[slot], 0, schedule=slot == 0)
    probe = packets.hist_address(2, 50)
    session.write(probe, [0x0123456789ABCDEF])
    enable(session, 0x3)
    session.sync()
    session.set_deadline(STEP)
    angles = [0.0, 0.5]

    def send_volts(slot, step):
        session.send(packets.voltage(slot, step + 1, step_volts(step, 1.0, angles[slot])))

    send_volts(0, 0)
    send_volts(1, 0)
    session.wait(100)
    session.strobe(1)

    # send the next VOLTAGE packets with a memory write between them
    session.wait(150)
    send_volts(0, 1)
    session.write(probe, [0xFEDCBA9876543210])
    send_volts(1, 1)
    session.write(packets.REG_SEGMENTS + 0, [0])
    session.write(packets.REG_SEGMENTS + 2, [0o76543210])
    session.write(packets.REG_SLOT_CONFIG + 2, [images.slot_config(net, 0)])
    session.wait(STEP - 150 - casegen.STROBE_CYCLES)

    # change the terminal mask of slot 0 while step 2 runs
    session.strobe(2)
    session.wait(150)
    config = images.slot_config(net, 0) & ~(0x38 << 32)
    session.write(packets.REG_SLOT_CONFIG + 0, [config])
    send_volts(0, 2)
    send_volts(1, 2)
    session.wait(STEP - 150 - casegen.STROBE_CYCLES)
    session.strobe(3)
    session.drain()
    session.read(probe, 1, 0x130)
    session.read(packets.REG_ERRORS, 1, 0x131)
    session.read(packets.REG_SLOT_CONFIG, 3, 0x132)
    session.read(packets.REG_SEGMENTS, 3, 0x133)
    expect_registers(session)
    session.drain()
    session.end()
    return session


@case
def late_and_early():
    """Strobes and VOLTAGE packets out of their usual order, on one slot.

    Step 1 is strobed before its VOLTAGE packet arrives (a late packet, and
    the step still runs). The VOLTAGE packet of step 2 arrives while step 1
    runs and is used at the next strobe. Step 3 gets a second strobe while
    the first is pending (a missed strobe) before its late VOLTAGE packet.
    Step 4 gets two VOLTAGE packets before its strobe (a voltage overrun),
    and the step uses the second.
    """
    program = transformer_program()
    net = program.network
    session = Session("late_and_early")
    configure(session, 0, program, transformer.phasor_state(net), 0)
    enable(session, 0x1)
    session.sync()

    # strobe before the packet
    session.strobe(1)
    session.wait(200)
    session.send(packets.voltage(0, 1, step_volts(0)))

    # send the next step's packet early
    session.wait(150)
    session.send(packets.voltage(0, 2, step_volts(1)))
    session.drain()
    session.strobe(2)
    session.drain()

    # strobe twice
    session.strobe(3)
    session.wait(150)
    session.strobe(3)
    session.wait(150)
    session.send(packets.voltage(0, 3, step_volts(2)))
    session.drain()

    # overrun the voltage, so that the step uses the second packet
    session.send(packets.voltage(0, 4, step_volts(40)))
    session.wait(150)
    session.send(packets.voltage(0, 4, step_volts(3)))
    session.wait(150)
    session.strobe(4)
    session.drain()
    session.read(packets.REG_ERRORS, 1, 0x140)
    expect_registers(session, 0)
    session.drain()
    session.end()
    return session


def zero_pivot_network():
    """Four nodes whose saturable branch has a flat first segment.

    Node 2 hangs on node 1 through the saturable branch alone, so while the
    branch is in its zero-conductance segment the matrix has a zero pivot.
    """
    dt = network.DT
    flat = network.Curve([
        network.Segment(-math.inf, 2.0e6, 0.0, 5.0),
        network.Segment(2.0e6, math.inf, 1.0e-6, 3.0),
    ])
    nodes = ["t0", "t1", "a", "b"]
    terminals = [network.Terminal("T0", 0, 2.0), network.Terminal("T1", 1, 4.0)]
    conductances = [network.Conductance("R02", 0, 2, 1.0),
                    network.Conductance("R12", 1, 2, 0.5)]
    linear = [network.LinearBranch("L2", 2, None, 0.05)]
    saturable = [network.SaturableBranch("flat", 2, 3, flat)]
    net = network.Network("zero_pivot", nodes, terminals, conductances, linear, saturable, dt)
    net.validate()
    return net


@functools.lru_cache(maxsize=None)
def zero_pivot_program():
    return compiler.compile_network(zero_pivot_network())


@case
def zero_pivot():
    """A step whose matrix has a zero pivot.

    The reciprocal of the zero pivot is zero of its sign, so the isolated
    node solves to zero and the rest of the network solves normally. FLAGS
    bit 2 is set, and it clears when 1 is written to it.
    """
    program = zero_pivot_program()
    net = program.network
    session = Session("zero_pivot")
    state = network.State([100.0, -50.0], [1.0e6], [0.25], [0.0], [0], [0.0] * net.size)
    configure(session, 0, program, state, 0)
    enable(session, 0x1)
    session.sync()
    volts = [f32(120.0), f32(-80.0)] + [0] * 4
    session.send(packets.voltage(0, 1, volts))
    session.wait(100)
    session.strobe(1)
    session.drain()
    session.read(packets.REG_FLAGS, 1, 0x150)
    session.drain()
    session.write(packets.REG_FLAGS, [0x4])
    session.read(packets.REG_FLAGS, 1, 0x151)
    read_history(session, 0)
    session.drain()
    if session.engine.flags != 0 or not session.step_results:
        raise CaseError("zero pivot flag not cleared")
    session.end()
    return session


@case
def bad_packets():
    """Bad packets, then a correct step.

    Packets of an unknown type, NORTON and STATUS packets sent to the engine,
    VOLTAGE packets of two wrong lengths and a STATUS_READ with a payload are
    dropped with their payloads and counted; payload flits that look like
    headers must not be decoded. A step afterwards uses only the good
    VOLTAGE packet.
    """
    program = transformer_program()
    net = program.network
    session = Session("bad_packets")
    configure(session, 0, program, transformer.phasor_state(net), 0)
    enable(session, 0x1)
    session.sync()
    fake_read = packets.status_read(packets.REG_ID, 1, 0x77).header.encode()
    fake_volt = packets.Header(packets.VOLTAGE, slot=0, length=3, tag=0x55).encode()
    bad = [
        packets.Packet(packets.Header(0, length=2), [fake_read, fake_read]),
        packets.Packet(packets.Header(15, length=0)),
        packets.Packet(packets.Header(packets.NORTON, slot=0, length=6, tag=9),
                       [fake_volt, fake_read, 0, 0, 0, 0]),
        packets.Packet(packets.Header(packets.STATUS, length=1, count=1), [fake_read]),
        packets.Packet(packets.Header(packets.VOLTAGE, slot=0, length=2, tag=7), step_volts(5)[:2]),
        packets.Packet(packets.Header(packets.VOLTAGE, slot=0, length=4, tag=8),
                       [fake_read] + [v | v << 32 for v in step_volts(6)[:3]]),
        packets.Packet(packets.Header(packets.STATUS_READ, length=1, count=1), [fake_read]),
    ]
    session.send_all(bad)
    session.wait(200)
    session.send(packets.voltage(0, 1, step_volts(0)))
    session.wait(100)
    session.strobe(1)
    session.drain()
    session.read(packets.REG_ERRORS, 1, 0x160)
    expect_registers(session, 0)
    session.drain()
    session.end()
    return session


def hand_op(source, x=isa.SEL_ONE, y=isa.SEL_ZERO, bank_is_a=None, neg=0, dest=isa.DEST_NONE,
            dsel=0, flag=isa.FLAG_NONE):
    """One op; source is ('f', bank, word, half) or ('h', word, half)."""
    if source[0] == "h":
        fields = {"hist": 1, "addr": isa.hist_addr(source[1], source[2])}
    else:
        fields = {"bank": source[1], "addr": isa.fact_addr(source[2], source[3])}
    if bank_is_a is None:
        bank_is_a = 1 if (x, y) == (isa.SEL_ONE, isa.SEL_ZERO) else 0
    return isa.Op(bank_is_a=bank_is_a, xsel=x, ysel=y, neg=neg, dest=dest, dsel=dsel, flag=flag, **fields)


BCAST = isa.DEST_BCAST
BANK = isa.DEST_BANK
OTHER = isa.DEST_BANK_OTHER
LREG = isa.DEST_LREG


def b(entry):
    return isa.SEL_BCAST0 + entry


def hand_schedule():
    """Words and issue times of the hand-made schedule of dependent_words.

    Conductance words are read at 0, 2 and 9. Results are read 5 cycles
    after their producers at 5 and 7 (registers and a lane register), 6
    cycles after at 11 and 13 (registers and factor bank words), and the
    reciprocals 13 and 14 cycles after their pivots at 13 and 16. The flux
    captures at 18 and 20 restamp banks 0 and 1 at cycles 34 and 36, which
    the bank writes of the words at 25 and 27 meet. Each result reaches one
    of the six terminal captures.

    Only lanes 0 to 2 are used, so the schedule runs at three lanes and at
    four. To fit three ops a word, each pivot op also loads a broadcast
    entry, one from the history bank and one from a factor bank.
    """
    capture = isa.FLAG_CAPTURE
    words = [
        (0, [hand_op(("f", 0, 28, 0), dest=BCAST, dsel=0),
             hand_op(("f", 1, 28, 0), dest=BCAST, dsel=1),
             hand_op(("h", 0, 0), dest=BCAST, dsel=2, flag=isa.FLAG_PIVOT0),
             None]),
        (2, [hand_op(("f", 0, 28, 1), dest=LREG, dsel=0),
             hand_op(("f", 3, 0, 0), dest=BCAST, dsel=4, flag=isa.FLAG_PIVOT1),
             hand_op(("h", 0, 1), dest=BCAST, dsel=3),
             None]),
        (5, [hand_op(("f", 0, 0, 0), b(0), b(2), dest=BCAST, dsel=5),
             hand_op(("f", 1, 0, 0), b(1), isa.SEL_ONE, dest=OTHER),
             None, None]),
        (7, [hand_op(("f", 0, 2, 0), isa.SEL_LREG0, b(3), dest=BCAST, dsel=6),
             None,
             hand_op(("f", 3, 1, 0), b(4), b(4), dest=BANK),
             None]),
        (9, [None,
             hand_op(("f", 1, 28, 1), dest=BCAST, dsel=10),
             None, None]),
        (11, [None,
              hand_op(("f", 1, 0, 1), b(5), isa.SEL_TWO, dest=BCAST, dsel=7),
              None, None]),
        (13, [None, None,
              hand_op(("f", 3, 1, 0), b(6), isa.SEL_RECIP0, dest=BCAST, dsel=8),
              None]),
        (16, [None, None,
              hand_op(("f", 2, 0, 1), b(7), isa.SEL_RECIP1, neg=1, dest=BCAST, dsel=9),
              None]),
        (18, [hand_op(("h", 16, 1), b(2), isa.SEL_ONE, flag=capture), None, None, None]),
        (20, [None, hand_op(("h", 18, 1), b(3), isa.SEL_ONE, flag=capture, dsel=1), None, None]),
        (23, [hand_op(("f", 0, 3, 0), b(8), b(9), dest=BANK), None, None, None]),
        (25, [hand_op(("f", 0, 2, 1), b(8), isa.SEL_ONE, dest=BANK),
              hand_op(("f", 1, 2, 0), b(9), isa.SEL_TWO, dest=BANK), None, None]),
        (27, [hand_op(("f", 0, 3, 1), b(5), isa.SEL_ONE, dest=BANK),
              hand_op(("f", 1, 3, 0), b(7), b(6), neg=1, dest=BANK), None, None]),
        (30, [hand_op(("f", 0, 2, 1), b(8), isa.SEL_ONE, flag=capture, dsel=0, dest=1), None, None, None]),
        (32, [None, hand_op(("f", 1, 3, 0), b(6), isa.SEL_ONE, flag=capture, dsel=1, dest=1), None, None]),
        (34, [hand_op(("f", 0, 3, 0), b(9), isa.SEL_ONE, flag=capture, dsel=2, dest=1), None, None, None]),
        (36, [None, hand_op(("f", 1, 2, 0), b(10), isa.SEL_ONE, flag=capture, dsel=3, dest=1), None, None]),
        (38, [hand_op(("f", 0, 3, 1), b(1), b(0), flag=capture, dsel=4, dest=1), None, None, None]),
        (40, [None, None, hand_op(("f", 3, 1, 0), b(10), b(5), neg=1, flag=capture, dsel=5, dest=1), None]),
    ]
    return timed_words(words), [time for time, _ in words]


def timed_words(words):
    """Encode (issue time, ops) pairs; a word's distance is the gap to the next, and 0 for the last."""
    encoded = []
    for index, (time, ops) in enumerate(words):
        distance = words[index + 1][0] - time if index + 1 < len(words) else 0
        ops = [op or isa.EMPTY for op in ops]
        encoded.append(isa.encode_word(ops + [isa.EMPTY] * (isa.WORD_OPS - len(ops)), distance))
    return encoded


HAND_CONSTANTS = {
    (0, 0): (1.5, 0.0), (1, 0): (-2.25, 0.0), (2, 0): (4.0, 0.75),
    (3, 0): (5.0, 0.0), (3, 1): (0.5, 0.0), (0, 2): (0.125, -1.0), (0, 3): (2.5, 7.0),
    (1, 2): (-3.5, 0.0), (1, 3): (1.25, 0.0),
}
HAND_CURVES = [
    [(-math.inf, 10.0, 0.5, 0.25), (10.0, math.inf, 2.0, -15.0)],
    [(-math.inf, -4.0, 0.75, -1.0), (-4.0, math.inf, 0.125, 1.5)],
]
HAND_FLUX_TERMS = [8.0, -1.0]
HAND_VOLTS = [3.0, -2.5, 1.0, 0.5, -0.25, 2.0]


def hand_images(slot, base):
    """Factor bank, history bank and curve words of the hand-made schedule."""
    fact = {}
    for bank in range(4):
        for word in range(32):
            fact[(bank, word)] = 0
    for (bank, word), (low, high) in HAND_CONSTANTS.items():
        fact[(bank, word)] = images.pack(f32(low), f32(high))
    curve_bp = {}
    seg_cond = {}
    for branch, segments in enumerate(HAND_CURVES):
        lower, upper, conductance, offset = segments[0]
        fact[(branch % 4, 28 + branch // 4)] = images.pack(f32(conductance), f32(offset))
        for number in range(8):
            lower, upper, conductance, offset = segments[min(number, len(segments) - 1)]
            index = 64 * slot + 8 * branch + number
            curve_bp[index] = images.pack(f32(lower), f32(upper))
            seg_cond[index] = images.pack(f32(conductance), f32(offset))
    hist = [0] * 64
    volts = [f32(volt) for volt in HAND_VOLTS]
    for word in range(3):
        hist[word] = images.pack(volts[2 * word], volts[2 * word + 1])
        hist[3 + word] = hist[word]
        hist[6 + word] = images.pack(fp32.ONE, fp32.ONE)
    for branch, term in enumerate(HAND_FLUX_TERMS):
        hist[16 + 2 * branch] = images.pack(0, f32(term))
    config = base | 0x3 << 8 | 0x3F << 32
    return fact, hist, curve_bp, seg_cond, config


def write_hand_slot(session, slot, base, curves=True):
    fact, hist, curve_bp, seg_cond, config = hand_images(slot, base)
    for bank in range(4):
        session.write(packets.fact_address(bank, 32 * slot), [fact[(bank, word)] for word in range(32)])
    session.write(packets.hist_address(slot, 0), hist)
    if curves:
        start = 64 * slot
        session.write(packets.CURVE_BP_BASE + start, [curve_bp.get(start + i, 0) for i in range(16)])
        session.write(packets.SEG_COND_BASE + start, [seg_cond.get(start + i, 0) for i in range(16)])
    session.write(packets.REG_SLOT_CONFIG + slot, [config])
    session.write(packets.REG_SEGMENTS + slot, [0])


HAND_BASE = 0
TRANSFORMER_BASE = 32


def background_states(net):
    """Operating points of the slots that run beside the hand-made schedule."""
    leg = net.saturable[0].curve
    yoke = net.saturable[3].curve
    return [
        transformer.phasor_state(net),
        crossing_state(net, 1, knee(leg, 2), steps_ahead=2, magnitude=1.05),
        crossing_state(net, 3, knee(yoke, 3), steps_ahead=4, angle=0.3),
        crossing_state(net, 2, knee(leg, 5), steps_ahead=6, magnitude=1.1, angle=-0.4),
    ]


BACKGROUND_VOLTS = [(1.0, 0.0), (1.05, 0.0), (1.0, 0.3), (1.1, -0.4)]


@case
def dependent_words():
    """A hand-made schedule at its least issue distances, alone and interleaved.

    The schedule of slot 0 (see hand_schedule) runs two solves, since both
    flux captures move their branch to segment 1 and restamp it. The step
    runs once alone and once with slots 1 to 3 running the transformer
    schedule at the same time, which stretches the distances; slot 0 starts
    from the same state both times, so its two NORTON packets carry the same
    values. With g = 1 each NORTON current is minus a captured result.
    """
    program = transformer_program()
    net = program.network
    session = Session("dependent_words")
    words, _ = hand_schedule()
    session.write(packets.sched_address(2 * HAND_BASE), images.schedule_halves(words))
    write_hand_slot(session, 0, HAND_BASE)
    states = background_states(net)
    for slot in range(1, 4):
        configure(session, slot, program, states[slot], TRANSFORMER_BASE, schedule=slot == 1)
    enable(session, 0x1)
    session.sync()

    # run alone
    session.send(packets.voltage(0, 1, [f32(volt) for volt in HAND_VOLTS]))
    session.wait(100)
    session.strobe(1)
    session.drain()
    alone = session.step_results[-1]

    # run again from the same state, with three other slots
    write_hand_slot(session, 0, HAND_BASE, curves=False)
    enable(session, 0xF)
    session.sync()
    session.send(packets.voltage(0, 2, [f32(volt) for volt in HAND_VOLTS]))
    for slot in range(1, 4):
        magnitude, angle = BACKGROUND_VOLTS[slot]
        session.send(packets.voltage(slot, 2, step_volts(0, magnitude, angle)))
    session.wait(100)
    session.strobe(2)
    session.drain()
    together = [result for result in session.step_results if result.slot == 0][-1]
    if alone.norton.payload != together.norton.payload or alone.solves != 2:
        raise CaseError("slot 0 does not repeat its step")
    session.read(packets.REG_SEGMENTS, 1, 0x170)
    session.read(packets.REG_SOLVES, 2, 0x171)
    read_history(session, 0)
    session.drain()
    session.end()
    return session


# special operands

NAN_BITS = 23
SPECIAL_BASE = 0
IDLE_BASE = 200
ALL_RECORDS = 0xFFFF
ALL_TERMINALS = 0x3F


def nan_pattern(bit, negative=False):
    """A NaN whose only set fraction bit is bit."""
    return int(bool(negative)) << 31 | fp32.POS_INF | 1 << bit


def set_half(word, half, value):
    mask = 0xFFFFFFFF << (32 * half)
    return (word & ~mask) | (value & 0xFFFFFFFF) << (32 * half)


def special_banks(lanes):
    """Factor bank words 0 to 31 of slot 0 in special_operands, bank by bank.

    Lane j reads bank j. Word k (k below 23) holds NaNs with fraction bit k
    alone in both halves, with opposite signs. Words 23 to 30 hold the
    operands and results of the special cases, and word 31 takes the
    reciprocals.
    """
    banks = []
    for bank in range(4):
        words = [0] * 32
        if bank < lanes:
            for bit in range(NAN_BITS):
                words[bit] = images.pack(nan_pattern(bit, bit & 1), nan_pattern(bit, not bit & 1))
            words[23] = images.pack(fp32.POS_INF, fp32.NEG_INF)
            words[24] = images.pack(fp32.POS_INF, fp32.NEG_INF)
            words[25] = images.pack(f32(0.5), f32(3.0))
            words[26] = images.pack(fp32.QNAN, f32(-2.0))
            words[28] = images.pack(fp32.POS_INF, fp32.NEG_INF)
        banks.append(words)
    banks[0][29] = images.pack(f32(0.5), f32(3.0))
    banks[0][30] = images.pack(fp32.POS_INF, f32(-0.25))
    banks[1][29] = images.pack(nan_pattern(7), f32(-1.5))
    return banks


def special_schedule(lanes):
    """Words and issue times of the special_operands schedule.

    Each lane first reads, for every fraction bit, a one-bit NaN as
    multiplicand a and then as addend c, and writes the result back in
    place. It then loads a NaN and an infinity into lane registers 0 and 1,
    forms +inf from both infinities, multiplies 0.5 by the NaN register as
    operand b, and forms inf - inf, inf x 0 and finite plus infinite sums.
    Lane 0 takes the reciprocals of 0.5 and +inf, then of 3 and -0.25, and
    lane 1 that of a NaN, each read 13 cycles after its pivot into word 31.
    Last, lanes 0 to 2 each capture one voltage of the active set as the
    node voltage of terminals 0 to 2.
    """
    one, zero, two = isa.SEL_ONE, isa.SEL_ZERO, isa.SEL_TWO
    lreg0 = isa.SEL_LREG0
    lreg1 = isa.SEL_LREG0 + 1
    words = []
    time = 0

    def add(ops, gap=2):
        nonlocal time
        words.append((time, ops))
        time += gap

    def each_lane(make):
        return [make(lane) for lane in range(lanes)]

    def only(lane, op):
        ops = [None] * lanes
        ops[lane] = op
        return ops

    # one-bit NaNs as a and as c
    for bit in range(NAN_BITS):
        add(each_lane(lambda lane: hand_op(("f", lane, bit, 0), dest=BANK)))
        add(each_lane(lambda lane: hand_op(("f", lane, bit, 1), one, one, bank_is_a=0, dest=BANK)))

    # infinities, invalid operations and a NaN as b
    add(each_lane(lambda lane: hand_op(("f", lane, 26, 0), dest=LREG, dsel=0)))
    add(each_lane(lambda lane: hand_op(("f", lane, 24, 0), dest=LREG, dsel=1)))
    add(each_lane(lambda lane: hand_op(("f", lane, 23, 0), dest=BANK)))
    add(each_lane(lambda lane: hand_op(("f", lane, 23, 1), two, zero, bank_is_a=1, neg=1, dest=BANK)))
    add(each_lane(lambda lane: hand_op(("f", lane, 25, 0), lreg0, zero, bank_is_a=1, dest=BANK)))
    add(each_lane(lambda lane: hand_op(("f", lane, 24, 1), lreg1, one, bank_is_a=0, dest=BANK)))
    add(each_lane(lambda lane: hand_op(("f", lane, 27, 0), lreg1, zero, bank_is_a=0, dest=BANK)))
    add(each_lane(lambda lane: hand_op(("f", lane, 28, 0), one, two, bank_is_a=0, dest=BANK)))
    add(each_lane(lambda lane: hand_op(("f", lane, 28, 1), one, one, bank_is_a=0, neg=1, dest=BANK)))

    # reciprocals
    recip0 = isa.SEL_RECIP0
    recip1 = isa.SEL_RECIP1
    add(only(0, hand_op(("f", 0, 29, 0), flag=isa.FLAG_PIVOT0)))
    add(only(0, hand_op(("f", 0, 30, 0), flag=isa.FLAG_PIVOT1)), gap=11)
    add(only(0, hand_op(("f", 0, 31, 0), recip0, one, bank_is_a=0, dest=BANK)))
    add(only(0, hand_op(("f", 0, 31, 1), recip1, one, bank_is_a=0, dest=BANK)))
    add(only(0, hand_op(("f", 0, 29, 1), flag=isa.FLAG_PIVOT0)))
    add(only(0, hand_op(("f", 0, 30, 1), flag=isa.FLAG_PIVOT1)), gap=11)
    add(only(1, hand_op(("f", 1, 31, 0), recip0, one, bank_is_a=0, dest=BANK)))
    add(only(1, hand_op(("f", 1, 31, 1), recip1, one, bank_is_a=0, dest=BANK)))
    add(only(1, hand_op(("f", 1, 29, 0), flag=isa.FLAG_PIVOT0)), gap=13)
    add(only(2, hand_op(("f", 2, 31, 0), recip0, one, bank_is_a=0, dest=BANK)))

    # NaN voltages into the node voltages of terminals 0 to 2
    for terminal in range(3):
        op = hand_op(("h", terminal // 2, terminal % 2), flag=isa.FLAG_CAPTURE, dest=1, dsel=terminal)
        add(only(terminal % lanes, op))
    return timed_words(words), [time for time, _ in words]


def special_history():
    """History banks of the four slots in special_operands.

    Every record is linear and every terminal is in the mask. The 23
    one-bit NaNs are placed once as each operand of the history unit: as
    the source J (addend c), as a terminal conductance g or a record
    conductance G (multiplicand a), and as a branch voltage v (multiplicand
    b). All other values are ordinary, and slot 0 captures its node voltages
    of terminals 0 to 2 from its schedule.
    """
    banks = []
    for slot in range(4):
        hist = [0] * 64
        for word in range(3):
            hist[word] = images.pack(f32(1.0 + word), f32(-2.0 - word))
            hist[3 + word] = hist[word]
            hist[6 + word] = images.pack(f32(1.0 + 0.5 * word + 0.125 * slot), f32(1.25 + 0.5 * word))
            hist[9 + word] = images.pack(f32(2.0 - word), f32(-0.5 - 0.25 * slot))
        for record in range(16):
            hist[16 + 2 * record] = images.pack(f32(0.5 + record / 32.0), f32(1.25))
            hist[17 + 2 * record] = images.pack(f32(2.0 - record / 8.0), 0)
        banks.append(hist)

    records = [(slot, record) for slot in range(4) for record in range(16)]
    terminals = [(slot, terminal) for slot in (1, 2, 3) for terminal in range(6)]
    terminals += [(0, terminal) for terminal in range(3, 6)]
    for position, operand in enumerate("cab"):
        for bit in range(NAN_BITS):
            value = nan_pattern(bit, (bit + position) & 1)
            if operand == "a" and terminals:
                slot, terminal = terminals.pop(0)
                word = 6 + terminal // 2
                banks[slot][word] = set_half(banks[slot][word], terminal % 2, value)
                continue
            slot, record = records.pop(0)
            if operand == "c":
                banks[slot][16 + 2 * record] = set_half(banks[slot][16 + 2 * record], 1, value)
            elif operand == "a":
                banks[slot][16 + 2 * record] = set_half(banks[slot][16 + 2 * record], 0, value)
            else:
                banks[slot][17 + 2 * record] = set_half(banks[slot][17 + 2 * record], 0, value)
    return banks


@case
def special_operands():
    """NaNs with one fraction bit, infinities and special pivots, in every lane and the history unit.

    Slot 0 runs the schedule of special_schedule, and the NaN voltages of
    its VOLTAGE packet (0x7F800010, 0xFF800001 and 0x7F800400) become the
    node voltages of terminals 0 to 2, so its NORTON packet carries NaN
    currents. Each slot's history update meets the NaNs of special_history.
    A NaN that a detector misses is taken as an infinity, and the factor
    banks, the history banks and the NORTON packets then show an infinity
    where a NaN is due. A lane's multiplicand b always comes from a register,
    which holds constants or FMA results, so the only NaN that it can meet
    is 0x7FC00000. FLAGS shows NaN and infinity and clears when written.
    """
    session = Session("special_operands")
    lanes = session.engine.lanes
    words, _ = special_schedule(lanes)
    session.write(packets.sched_address(2 * SPECIAL_BASE), images.schedule_halves(words))
    session.write(packets.sched_address(2 * IDLE_BASE), images.schedule_halves(timed_words([(0, [])])))
    for bank, values in enumerate(special_banks(lanes)):
        session.write(packets.fact_address(bank, 0), values)
    for slot, values in enumerate(special_history()):
        session.write(packets.hist_address(slot, 0), values)
        base = SPECIAL_BASE if slot == 0 else IDLE_BASE
        session.write(packets.REG_SLOT_CONFIG + slot, [base | ALL_RECORDS << 16 | ALL_TERMINALS << 32])
    enable(session, 0xF)
    session.sync()

    volts = [nan_pattern(4), nan_pattern(0, True), nan_pattern(10), f32(1.0), f32(-1.0), f32(0.5)]
    session.send(packets.voltage(0, 1, volts))
    for slot in range(1, 4):
        session.send(packets.voltage(slot, 1, step_volts(slot)))
    session.wait(100)
    session.strobe(1)
    session.drain()

    session.read(packets.REG_FLAGS, 1, 0x180)
    tag = 0x181
    for bank in range(lanes):
        for start in (0, 15, 30):
            session.read(packets.fact_address(bank, start), min(15, 32 - start), tag)
            tag += 1
    for slot in range(4):
        read_history(session, slot, 0x200 + 0x40 * slot)
    session.write(packets.REG_FLAGS, [0x3])
    session.read(packets.REG_FLAGS, 1, 0x1A0)
    session.drain()
    if session.engine.flags != 0 or len(session.step_results) != 4:
        raise CaseError("FLAGS not cleared or a slot did not step")
    session.end()
    return session


# lane registers

LANE_ROUNDS = 6
LANE_ROUND_CYCLES = 22
LANE_BASE = 128
LANE_FLUX_WORD = 24
LANE_KNEE = 10.0
LANE_FLUX = 20.0
LANE_BRANCHES = LANE_ROUNDS - 1
LANE_HELD_REGISTER = 2
LANE_SEGMENTS = [(-math.inf, LANE_KNEE, 0.25, 1.0), (LANE_KNEE, math.inf, 0.5, -2.0)]


def lane_register_schedule(lanes, package=None):
    """Words and issue times of the lane_registers schedule.

    In each round, every lane loads lane registers 0 to 3 from two words of
    its own bank, 2 cycles apart, and adds each register to an output word
    of the bank 11 cycles after it was loaded, where the register itself and
    not the write bus is read. Round n reads words 4n and 4n + 1, writes
    words 4n + 2 and 4n + 3, and loads every register again, so a register
    that misses a write returns the round before. Each round but the last
    ends with a flux capture of branch n that crosses the knee, and its
    restamp holds the pipeline in the cycle in which the next round writes
    lane register 2 in every lane.
    """
    package = package or params.get()
    one = isa.SEL_ONE

    # The restamp holds its cycle WRITE_STAGE + RESTAMP_STAGE after the capture issues.
    held_write = LANE_ROUND_CYCLES + 2 * LANE_HELD_REGISTER + package["WRITE_STAGE"]
    capture_offset = held_write - package["WRITE_STAGE"] - package["RESTAMP_STAGE"]
    words = []
    for number in range(LANE_ROUNDS):
        start = LANE_ROUND_CYCLES * number
        source = 4 * number
        for register in range(4):
            words.append((start + 2 * register,
                          [hand_op(("f", lane, source + register // 2, register % 2), dest=LREG, dsel=register)
                           for lane in range(lanes)]))
        for register in range(4):
            words.append((start + 11 + 2 * register,
                          [hand_op(("f", lane, source + 2 + register // 2, register % 2),
                                   isa.SEL_LREG0 + register, one, bank_is_a=0, dest=BANK)
                           for lane in range(lanes)]))
        if number < LANE_BRANCHES:
            words.append((start + capture_offset,
                          [hand_op(("f", 0, LANE_FLUX_WORD, 0), flag=isa.FLAG_CAPTURE, dsel=number)]))
    return timed_words(words), [time for time, _ in words]


def lane_register_banks(generator, lanes):
    """Factor bank words of one slot, bank by bank: random normal values in, zeros out.

    Word 24 holds the flux that the captures take, and words 28 and 29 the
    first segment of the branches that they move.
    """
    banks = []
    for bank in range(4):
        words = []
        for number in range(LANE_ROUNDS):
            for _ in range(2):
                halves = []
                for _ in range(2):
                    sign = generator.getrandbits(1)
                    exponent = generator.randrange(64, 192)
                    halves.append(sign << 31 | exponent << 23 | generator.getrandbits(23))
                words.append(images.pack(*halves) if bank < lanes else 0)
            words += [0, 0]
        words += [0] * (32 - len(words))
        words[LANE_FLUX_WORD] = images.pack(f32(LANE_FLUX), 0)
        banks.append(words)
    _, _, conductance, offset = LANE_SEGMENTS[0]
    for branch in range(LANE_BRANCHES):
        banks[branch % 4][28 + branch // 4] = images.pack(f32(conductance), f32(offset))
    return banks


def lane_register_history(slot):
    hist = [0] * 64
    for word in range(3):
        hist[word] = images.pack(f32(1.0 + word), f32(-1.0 - word))
        hist[3 + word] = hist[word]
        hist[6 + word] = images.pack(f32(0.5 + word + 0.25 * slot), f32(1.0 + word))
        hist[9 + word] = images.pack(f32(4.0 - word), f32(-2.0 + 0.5 * slot))
    for branch in range(LANE_BRANCHES):
        hist[16 + 2 * branch] = images.pack(0, f32(1.5 * branch))
    return hist


def write_lane_slot(session, slot, generator):
    """Give a slot new register values and put its branches back below the knee."""
    lanes = session.engine.lanes
    for bank, values in enumerate(lane_register_banks(generator, lanes)):
        session.write(packets.fact_address(bank, 32 * slot), values)
    session.write(packets.REG_SEGMENTS + slot, [0])


def write_lane_curves(session, slot):
    """Two segments for each captured branch, the second repeated up to segment 7."""
    bp = []
    cond = []
    for _ in range(LANE_BRANCHES):
        for number in range(8):
            lower, upper, conductance, offset = LANE_SEGMENTS[min(number, 1)]
            bp.append(images.pack(f32(lower), f32(upper)))
            cond.append(images.pack(f32(conductance), f32(offset)))
    session.write(packets.CURVE_BP_BASE + 64 * slot, bp)
    session.write(packets.SEG_COND_BASE + 64 * slot, cond)


def unchanged_factor_words(program, params):
    """(bank, word) of a slot's factor bank words that a step of program leaves as they are."""
    written = set()
    for word in program.encoded():
        ops, _ = isa.decode_word(word)
        for op in ops:
            if op.empty or op.flag == isa.FLAG_CAPTURE or op.hist:
                continue
            if op.dest in (BANK, OTHER, isa.DEST_BANK_BCAST):
                written.add((op.bank, op.word))
    conductance = (params["COND_WORD"], params["COND_WORD"] + 1)
    return [(bank, word) for bank in range(4) for word in range(params["SLOT_WORDS"])
            if (bank, word) not in written and word not in conductance]


def word_runs(words, longest=15):
    """Split sorted word numbers into runs of consecutive words, at most longest each."""
    runs = []
    for word in words:
        if runs and runs[-1][0] + len(runs[-1]) == word and len(runs[-1]) < longest:
            runs[-1].append(word)
        else:
            runs.append([word])
    return [(run[0], len(run)) for run in runs]


@case
def lane_registers():
    """Every lane register of every lane and slot, written and read back, also in held cycles.

    The four slots share the schedule of lane_register_schedule, each with
    its own random values, and run it together in the first step. Each slot
    then runs it alone, so that the restamps of its own captures hold the
    pipeline exactly when its lanes write lane register 2, and the held
    write must land once the pipeline moves on. In the last step slots 0 to
    2 run it together while slot 3 runs the transformer across a knee, and
    the host reads history, factor bank and schedule words of all four
    slots that the steps leave as they are, so each read waits for a cycle
    in which its memory is free.
    """
    program = transformer_program()
    net = program.network
    session = Session("lane_registers")
    lanes = session.engine.lanes
    generator = random.Random(7)
    words, _ = lane_register_schedule(lanes, session.params)
    session.write(packets.sched_address(2 * LANE_BASE), images.schedule_halves(words))
    saturable = (1 << LANE_BRANCHES) - 1
    for slot in range(4):
        write_lane_slot(session, slot, generator)
        write_lane_curves(session, slot)
        session.write(packets.hist_address(slot, 0), lane_register_history(slot))
        session.write(packets.REG_SLOT_CONFIG + slot, [LANE_BASE | saturable << 8 | ALL_TERMINALS << 32])
    enable(session, 0xF)
    session.sync()

    def results(slots, tag):
        for slot in slots:
            for bank in range(lanes):
                for start in range(0, 4 * LANE_ROUNDS, 12):
                    session.read(packets.fact_address(bank, 32 * slot + start), 12, tag)
                    tag += 1
        session.drain()

    # every slot writes its lane registers
    for slot in range(4):
        session.send(packets.voltage(slot, 1, step_volts(slot)))
    session.wait(100)
    session.strobe(1)
    session.drain()
    results(range(4), 0x190)

    # each slot alone, with holds on its register writes
    for slot in range(4):
        write_lane_slot(session, slot, generator)
        enable(session, 1 << slot)
        session.sync()
        session.send(packets.voltage(slot, 2 + slot, step_volts(slot)))
        session.wait(100)
        session.strobe(2 + slot)
        session.drain()
        results([slot], 0x1B0 + 8 * slot)

    # slots 0 to 2 again, while slot 3 crosses a knee
    for slot in range(3):
        write_lane_slot(session, slot, generator)
    leg = net.saturable[0].curve
    configure(session, 3, program, crossing_state(net, 0, knee(leg, 4)), TRANSFORMER_BASE)
    enable(session, 0xF)
    session.sync()
    for slot in range(3):
        session.send(packets.voltage(slot, 6, step_volts(slot)))
    session.send(packets.voltage(3, 6, step_volts(0)))
    session.wait(100)
    session.strobe(6)

    # read what the step leaves as it is, while it runs
    session.wait(20)
    tag = 0x1D0
    for slot in range(4):
        session.read(packets.hist_address(slot, 6), 3 if slot == 3 else 6, tag)
        tag += 1
    session.read(packets.hist_address(3, 48), 15, tag)
    for slot in range(3):
        for bank in range(lanes):
            session.read(packets.fact_address(bank, 32 * slot), 2, tag + 1)
            session.read(packets.fact_address(bank, 32 * slot + 4 * LANE_ROUNDS - 4), 2, tag + 2)
            tag += 2
    fixed = unchanged_factor_words(program, session.params)
    for bank in range(4):
        for start, count in word_runs([word for number, word in fixed if number == bank])[:2]:
            session.read(packets.fact_address(bank, 32 * 3 + start), count, tag)
            tag += 1
    session.read(packets.sched_address(2 * LANE_BASE), 8, tag)
    session.drain()

    last = [result for result in session.step_results if result.slot == 3][-1]
    if last.solves < 2 or not last.holds:
        raise CaseError("slot 3 did not restamp")
    if any(result.holds != LANE_BRANCHES for result in session.step_results if result.tag < 6):
        raise CaseError("a lane register step did not restamp each branch once")
    results(range(3), 0x200)
    session.end()
    return session


def main(argv=None):
    """Write tests/cases/NAME.hex for every case, or compare with them."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=OUTPUT, help="folder for the case files")
    parser.add_argument("--only", action="append", help="write only this case")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in the folder instead of writing them")
    args = parser.parse_args(argv)
    failed = 0
    os.makedirs(args.out, exist_ok=True)
    for function in CASES:
        name = function.__name__
        if args.only and name not in args.only:
            continue
        try:
            session = function()
        except CaseError as error:
            print("FAIL %s: %s" % (name, error))
            failed += 1
            continue
        text = session.text()
        path = os.path.join(args.out, name + ".hex")
        lines = text.count("\n") - 1
        if args.check:
            current = open(path).read() if os.path.exists(path) else None
            status = "same" if current == text else "DIFFERS"
            if current != text:
                failed += 1
            print("%-22s %6d lines  %s" % (name, lines, status))
        else:
            with open(path, "w") as handle:
                handle.write(text)
            print("%-22s %6d lines  %s" % (name, lines, describe(session)))
    return 1 if failed else 0


def describe(session):
    solves = [result.solves for result in session.step_results]
    if not solves:
        return "no step"
    text = "%d steps, solves per step %s, last cycle %d" % (len(solves), ",".join(map(str, solves)), session.time)
    if session.deadline is not None:
        latency = max((arrival - strobe for _, _, _, strobe, arrival in session.norton_log if strobe is not None),
                      default=0)
        text += ", NORTON at most %d cycles after its strobe" % latency
    return text


if __name__ == "__main__":
    sys.exit(main())
