"""Three-phase transformer model."""

import cmath
import math

import numpy as np

from .network import (DT, Conductance, Curve, LinearBranch, Network, SaturableBranch, State, Terminal,
                      inject, stamp)

RATED_MVA = 250.0
RATED_KV = 230.0
FREQUENCY = 60.0
OMEGA = 2 * math.pi * FREQUENCY
BASE_OHM = RATED_KV ** 2 / RATED_MVA
PHASE_PEAK = RATED_KV * 1e3 * math.sqrt(2.0 / 3.0)
RATED_FLUX = PHASE_PEAK / OMEGA

TERMINAL_G = 10.0
WINDING_OHM = 0.00125 * BASE_OHM
LEAKAGE_HX = 0.12 * BASE_OHM / OMEGA
LEAKAGE_XC = 0.04 * BASE_OHM / OMEGA
ZERO_SEQUENCE = 0.50 * BASE_OHM / OMEGA
TANK_LOSS_OHM = 50.0 * BASE_OHM

LEG_KNEES = (0.4, 1.1, 1.25)
LEG_SLOPES = (150.0, 400.0, 12.0, 0.25)
YOKE_SLOPES = (600.0, 1500.0, 40.0, 1.0)

PHASES = "abc"
RINGING = (1.0, 0.0, -1.0, 0.0)


def leg_curve(scale=1.0):
    knees = [knee * RATED_FLUX * scale for knee in LEG_KNEES]
    return Curve.from_slopes(knees, LEG_SLOPES)


def yoke_curve(scale=1.0):
    knees = [knee * RATED_FLUX * math.sqrt(3.0) * scale for knee in LEG_KNEES]
    return Curve.from_slopes(knees, YOKE_SLOPES)


def build(name="transformer", leg_scale=1.0, yoke_scale=1.0, curves=None):
    """Return the 16-node network; the scales stretch the curves' flux axis.

    The model is a 250 MVA, 230 kV/69 kV, 60 Hz three-phase, two-winding,
    core-type (three-limb) transformer with YNyn windings, derived by the
    duality principle. It is referred to the 230 kV base (211.6 ohm), so the
    ideal transformers of the winding ports become unity ratio and are left
    out, and each winding port lies between its winding node and ground.

    Each phase (a, b, c) has five nodes. The terminal nodes tH and tX are
    joined to HV terminal k (0 to 2) and LV terminal k + 3 by the terminal
    conductance g(k), which stands for the lead and bushing. The winding
    nodes wH and wX lie behind the winding resistances, and the core node c
    lies inside the LV winding. The sixteenth node is the star point z of
    the three legs.

    ==================  ============  ==========================================
    Branch              Nodes         Value
    ==================  ============  ==========================================
    terminal lead       terminal, tH  10 S (0.1 ohm), g(k)
    winding resistance  tH-wH, tX-wX  0.264 ohm (0.125 %) each
    HV-LV leakage       wH-wX         67.35 mH (12 %), linear
    LV-core leakage     wX-c          22.45 mH (4 %), linear
    wound leg           c-z           saturable, 400 H unsaturated
    yoke section        ca-cb, cb-cc  saturable, 1500 H unsaturated
    zero sequence       z-ground      280.6 mH (50 %), linear, through the tank
    tank loss           z-ground      10.58 kohm (50 per unit)
    ==================  ============  ==========================================

    Balanced leg currents cancel at z, so the zero-sequence path carries only
    the zero-sequence magnetizing current, which a three-limb core must
    return outside the core.

    The leg curve is odd symmetric in the flux, in per unit of the 498.1 V*s
    rated peak. Its slope is 150 H below 0.4, 400 H up to 1.1, 12 H up to
    1.25 and 0.25 H (air core) beyond. A yoke section carries the difference
    of two leg fluxes, so the yoke curve has the same knees at sqrt(3) times
    the flux, with slopes of 600 H, 1500 H, 40 H and 1.0 H. Both curves have
    seven segments, so segment 7 of the curve memories is never reached and
    repeats segment 6. curves maps saturable branches (0 to 4, legs a to c
    and then the yokes) to curves that replace their own. The rest of the
    network, and with it the schedule, stays the same.

    The values are typical of large power transformers as given in
    "Transformer Modeling for Low- and Mid-Frequency Transients - A Review",
    "Hybrid Transformer Model for Transient Simulation, Part I: Development
    and Parameters" and the "J & P Transformer Book". The trapezoidal
    companion models follow the "EMTP Theory Book".
    """
    nodes = []
    index = {}

    def node(label):
        index[label] = len(nodes)
        nodes.append(label)
        return index[label]

    for phase in PHASES:
        node("tH" + phase)
    for phase in PHASES:
        node("tX" + phase)
    for phase in PHASES:
        node("wH" + phase)
        node("wX" + phase)
    for phase in PHASES:
        node("c" + phase)
    node("z")

    terminals = [Terminal("H" + phase, index["tH" + phase], TERMINAL_G) for phase in PHASES]
    terminals += [Terminal("X" + phase, index["tX" + phase], TERMINAL_G) for phase in PHASES]

    conductances = []
    for phase in PHASES:
        conductances.append(Conductance("RH" + phase, index["tH" + phase], index["wH" + phase],
                                        1.0 / WINDING_OHM))
        conductances.append(Conductance("RX" + phase, index["tX" + phase], index["wX" + phase],
                                        1.0 / WINDING_OHM))
    conductances.append(Conductance("Rtank", index["z"], None, 1.0 / TANK_LOSS_OHM))

    linear = []
    for phase in PHASES:
        linear.append(LinearBranch("LHX" + phase, index["wH" + phase], index["wX" + phase], LEAKAGE_HX))
    for phase in PHASES:
        linear.append(LinearBranch("LXc" + phase, index["wX" + phase], index["c" + phase], LEAKAGE_XC))
    linear.append(LinearBranch("L0", index["z"], None, ZERO_SEQUENCE))

    saturable = [SaturableBranch("leg" + phase, index["c" + phase], index["z"], leg_curve(leg_scale))
                 for phase in PHASES]
    saturable.append(SaturableBranch("yoke_ab", index["ca"], index["cb"], yoke_curve(yoke_scale)))
    saturable.append(SaturableBranch("yoke_bc", index["cb"], index["cc"], yoke_curve(yoke_scale)))
    for branch, curve in (curves or {}).items():
        saturable[branch].curve = curve

    network = Network(name, nodes, terminals, conductances, linear, saturable)
    network.validate()
    return network


def terminal_voltages(time, magnitude=1.0, angle=0.0):
    """Instantaneous HV and LV phase voltages (V) of a balanced set."""
    volts = []
    for phase in range(3):
        shift = angle - 2 * math.pi * phase / 3
        volts.append(magnitude * PHASE_PEAK * math.cos(OMEGA * time + shift))
    return volts + volts


def phasor_state(network, magnitude=1.0, angle=0.0, flux_offsets=None):
    """Steady state of the unsaturated network, one step before time 0.

    The saturable branches are taken at the slope of their middle segment.
    flux_offsets (V*s, one per saturable branch) adds a standing flux, as a
    remanence or a switching event leaves it, to place a flux near a knee.
    Returns the State of step 0, whose voltages are those of time 0.
    """
    size = network.size
    dt = network.dt
    matrix = np.zeros((size, size), dtype=complex)
    sources = np.zeros(size, dtype=complex)
    phasors = []
    for phase in range(3):
        shift = angle - 2 * math.pi * phase / 3
        phasors.append(magnitude * PHASE_PEAK * cmath.exp(1j * shift))
    phasors += phasors
    for terminal, phasor in zip(network.terminals, phasors):
        matrix[terminal.node, terminal.node] += terminal.conductance
        sources[terminal.node] += terminal.conductance * phasor

    def admit(p, q, admittance):
        matrix[p, p] += admittance
        if q is not None:
            matrix[q, q] += admittance
            matrix[p, q] -= admittance
            matrix[q, p] -= admittance

    for element in network.conductances:
        admit(element.p, element.q, element.conductance)
    for element in network.linear:
        admit(element.p, element.q, 1.0 / (1j * OMEGA * element.inductance))
    for element in network.saturable:
        middle = element.curve.segments[len(element.curve.segments) // 2]
        inductance = dt / (2.0 * middle.conductance)
        admit(element.p, element.q, 1.0 / (1j * OMEGA * inductance))
    nodes = np.linalg.solve(matrix, sources)

    def across(p, q):
        return nodes[p] - (nodes[q] if q is not None else 0.0)

    def at(phasor, time):
        return (phasor * cmath.exp(1j * OMEGA * time)).real

    before = -dt
    offsets = flux_offsets or [0.0] * len(network.saturable)
    flux_terms = []
    segments = []
    scale = 2.0 / dt
    for index, element in enumerate(network.saturable):
        voltage = across(element.p, element.q)
        flux_phasor = voltage / (1j * OMEGA)
        flux_before = (at(flux_phasor, before) + offsets[index]) * scale
        flux_terms.append(flux_before + at(voltage, before))
        segments.append(element.curve.segment_of(flux_before))
    linear_sources = []
    linear_currents = []
    for element in network.linear:
        voltage = across(element.p, element.q)
        current = voltage / (1j * OMEGA * element.inductance)
        conductance = element.conductance(dt)
        linear_currents.append(at(current, before))
        linear_sources.append(at(current, before) + conductance * at(voltage, before))
    volts = [at(phasor, 0.0) for phasor in phasors]
    node_values = [at(value, before) for value in nodes]
    return State(volts, flux_terms, linear_sources, linear_currents, segments, node_values)


def ringing_voltages(step, magnitude=1.0, angle=0.0):
    """HV and LV phase voltages (V) of a balanced ringing at 125 kHz.

    The ringing has a quarter of the step rate and starts at its crest, so
    the steps see the crest, zero, minus the crest and zero in turn. With
    the trapezoidal rule each step then moves a flux by the crest voltage
    times dt/2, alternately up twice and down twice. A ringing at half the
    step rate would move no flux at all.
    """
    crest = RINGING[step % len(RINGING)]
    volts = []
    for phase in range(3):
        shift = angle - 2 * math.pi * phase / 3
        volts.append(crest * magnitude * PHASE_PEAK * math.cos(shift))
    return volts + volts


def ringing_crests(magnitude=1.0, angle=0.0):
    """Voltage (V) of each saturable branch at the crest of the ringing.

    The core branches draw far less current than the leakage paths pass, so
    each leg sees its phase voltage and each yoke the difference of its two
    legs.
    """
    legs = ringing_voltages(0, magnitude, angle)[:3]
    return legs + [legs[0] - legs[1], legs[1] - legs[2]]


def current_at(curve, flux):
    """Current (A) of a curve at a flux in V*s."""
    scaled = flux * 2.0 / DT
    segment = curve.segments[curve.segment_of(scaled)]
    return segment.conductance * scaled + segment.offset


def tabulate(curve, center, width):
    """Sample a curve at seven breakpoints width apart around center (V*s).

    The breakpoints run from 3.5 widths below the center to 2.5 widths above
    it, so the center lies in the middle of segment 4 of the eight segments.
    Segments that contain a knee of the curve take the chord across it.
    """
    fluxes = [center + (index - 3.5) * width for index in range(7)]
    return Curve.from_points(fluxes, [current_at(curve, flux) for flux in fluxes])


def standing_state(network, fluxes, volts):
    """State of a de-energized transformer whose core holds standing fluxes.

    fluxes gives each saturable branch a flux in V*s, as remanence or a DC
    bias leaves it. Its magnetizing current, taken from the branch's curve,
    circulates through the windings and terminal leads with every inductor
    at zero voltage, which this DC solution finds. volts are the terminal
    voltages of step 0.
    """
    size = network.size
    inductors = len(network.linear)
    matrix = np.zeros((size + inductors, size + inductors))
    rhs = np.zeros(size + inductors)

    # stamp the leads, resistors and magnetizing currents
    for terminal in network.terminals:
        matrix[terminal.node, terminal.node] += terminal.conductance
    for element in network.conductances:
        stamp(matrix, element.p, element.q, element.conductance)
    for element, flux in zip(network.saturable, fluxes):
        inject(rhs, element.p, element.q, current_at(element.curve, flux))

    # hold every inductor at zero voltage
    for index, element in enumerate(network.linear):
        row = size + index
        matrix[element.p, row] += 1.0
        matrix[row, element.p] = 1.0
        if element.q is not None:
            matrix[element.q, row] -= 1.0
            matrix[row, element.q] = -1.0
    solution = np.linalg.solve(matrix, rhs)
    nodes = [float(value) for value in solution[:size]]
    linear_currents = [float(value) for value in solution[size:]]

    scale = 2.0 / network.dt
    flux_terms = []
    segments = []
    for element, flux in zip(network.saturable, fluxes):
        voltage = nodes[element.p] - (nodes[element.q] if element.q is not None else 0.0)
        flux_terms.append(flux * scale + voltage)
        segments.append(element.curve.segment_of(flux * scale))
    return State(list(volts), flux_terms, list(linear_currents), linear_currents, segments, nodes)
