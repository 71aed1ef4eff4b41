"""Nodal networks with trapezoidal companion models."""

import math
from dataclasses import dataclass, field

import numpy as np


DT = 2e-6


@dataclass
class Segment:
    lower: float        # scaled flux, V
    upper: float
    conductance: float  # S
    offset: float       # A


@dataclass
class Curve:
    segments: list

    @classmethod
    def from_points(cls, fluxes, currents, dt=DT):
        """Build a curve through (flux in V*s, current in A) points.

        fluxes are the breakpoints, ascending, and the first and last segments
        continue the end slopes. A table of n points gives n + 1 segments.
        """
        scale = 2.0 / dt
        slopes = []
        for index in range(len(fluxes) - 1):
            slopes.append((currents[index + 1] - currents[index])
                          / ((fluxes[index + 1] - fluxes[index]) * scale))
        slopes = [slopes[0]] + slopes + [slopes[-1]]
        bounds = [-math.inf] + [flux * scale for flux in fluxes] + [math.inf]
        segments = []
        for index, slope in enumerate(slopes):
            anchor = min(index, len(fluxes) - 1)
            anchor_flux = fluxes[anchor] * scale
            offset = currents[anchor] - slope * anchor_flux
            segments.append(Segment(bounds[index], bounds[index + 1], slope, offset))
        return cls(segments)

    @classmethod
    def from_slopes(cls, fluxes, inductances, dt=DT):
        """Build an odd-symmetric curve from positive breakpoints and slopes.

        fluxes are the positive breakpoints in V*s, ascending; inductances
        has one more entry, the slope dflux/di of each region from the
        origin outwards, in H.
        """
        points = [0.0]
        currents = [0.0]
        for index, flux in enumerate(fluxes):
            currents.append(currents[-1] + (flux - points[-1]) / inductances[index])
            points.append(flux)
        outer_flux = fluxes[-1] * 2
        currents.append(currents[-1] + (outer_flux - points[-1]) / inductances[-1])
        points.append(outer_flux)
        full_fluxes = [-value for value in reversed(points[1:])] + points
        full_currents = [-value for value in reversed(currents[1:])] + currents
        curve = cls.from_points(full_fluxes, full_currents, dt)
        # drop the helper points at zero and at the outer end
        return cls(_merge_segments(curve.segments))

    def segment_of(self, flux):
        for index, segment in enumerate(self.segments):
            if segment.lower <= flux < segment.upper:
                return index
        return len(self.segments) - 1


def _merge_segments(segments):
    merged = [segments[0]]
    for segment in segments[1:]:
        last = merged[-1]
        if math.isclose(segment.conductance, last.conductance, rel_tol=1e-12):
            merged[-1] = Segment(last.lower, segment.upper, last.conductance, last.offset)
        else:
            merged.append(segment)
    return merged


@dataclass
class Terminal:
    name: str
    node: int
    conductance: float


@dataclass
class Conductance:
    name: str
    p: int
    q: object
    conductance: float


@dataclass
class LinearBranch:
    name: str
    p: int
    q: object
    inductance: float

    def conductance(self, dt):
        return dt / (2.0 * self.inductance)


@dataclass
class SaturableBranch:
    name: str
    p: int
    q: object
    curve: Curve


@dataclass
class Network:
    """Nodes, terminals and branches of a model, in float64.

    Branch p-q carries its current from p to q, and q is None for ground.
    A linear branch of inductance L is the companion i = G v + J with
    G = dt/(2L). A saturable branch works on its flux scaled by 2/dt, so
    its flux is the flux term plus its voltage, and its current is
    G * flux + offset on the current segment of its curve. The saturable
    branches are records 0, 1 and so on, and the linear branches follow
    them.
    """

    name: str
    nodes: list
    terminals: list
    conductances: list = field(default_factory=list)
    linear: list = field(default_factory=list)
    saturable: list = field(default_factory=list)
    dt: float = DT

    @property
    def size(self):
        return len(self.nodes)

    def linear_record(self, index):
        return len(self.saturable) + index

    def edges(self):
        """Every element as (p, q), for the sparsity pattern."""
        pairs = [(element.p, element.q) for element in self.conductances]
        pairs += [(element.p, element.q) for element in self.linear]
        pairs += [(element.p, element.q) for element in self.saturable]
        return pairs

    def validate(self):
        if len(self.terminals) > 6:
            raise ValueError("at most six terminals")
        if len(self.saturable) > 8:
            raise ValueError("at most eight saturable branches")
        if len(self.saturable) + len(self.linear) > 16:
            raise ValueError("at most sixteen records")
        for element in self.conductances + self.linear + self.saturable:
            if element.p == element.q or not 0 <= element.p < self.size:
                raise ValueError("bad branch %s" % element.name)
            if element.q is not None and not 0 <= element.q < self.size:
                raise ValueError("bad branch %s" % element.name)
            if element.q is not None and element.q < element.p:
                raise ValueError("branch %s must list its lower node first" % element.name)
        for segment_list in (branch.curve.segments for branch in self.saturable):
            if len(segment_list) > 8:
                raise ValueError("a curve has at most eight segments")


def stamp(matrix, p, q, value):
    matrix[p, p] += value
    if q is not None:
        matrix[q, q] += value
        matrix[p, q] -= value
        matrix[q, p] -= value


def inject(vector, p, q, current):
    """Current source from p to q through the branch."""
    vector[p] -= current
    if q is not None:
        vector[q] += current


@dataclass
class State:
    """Everything a step carries over, in float64."""
    volts: list           # terminal voltages of the step
    flux_terms: list      # per saturable branch
    sources: list         # J per linear branch
    currents: list        # i per linear branch
    segments: list        # per saturable branch
    nodes: list = None    # node voltages of the last solve


def assemble(network, state, conductance_words=None):
    """Return (matrix, rhs) for the state's segments.

    conductance_words, when given, overrides each saturable branch's
    (G, offset) pair.
    """
    size = network.size
    matrix = np.zeros((size, size))
    rhs = np.zeros(size)
    for terminal, volt in zip(network.terminals, state.volts):
        matrix[terminal.node, terminal.node] += terminal.conductance
        rhs[terminal.node] += terminal.conductance * volt
    for element in network.conductances:
        stamp(matrix, element.p, element.q, element.conductance)
    for index, element in enumerate(network.linear):
        stamp(matrix, element.p, element.q, element.conductance(network.dt))
        inject(rhs, element.p, element.q, state.sources[index])
    for index, element in enumerate(network.saturable):
        if conductance_words is not None:
            conductance, offset = conductance_words[index]
        else:
            segment = element.curve.segments[state.segments[index]]
            conductance, offset = segment.conductance, segment.offset
        stamp(matrix, element.p, element.q, conductance)
        inject(rhs, element.p, element.q, conductance * state.flux_terms[index] + offset)
    return matrix, rhs


def branch_voltage(nodes, p, q):
    return nodes[p] - (nodes[q] if q is not None else 0.0)


def reference_step(network, state, max_solves=4):
    """One step in float64, with the engine's segment search and history rule.

    Returns (new_state, solves, converged, norton) where norton is a list of
    (g, I) per terminal.
    """
    segments = list(state.segments)
    solves = 0
    converged = True
    while True:
        work = State(state.volts, state.flux_terms, state.sources, state.currents, segments)
        matrix, rhs = assemble(network, work)
        nodes = np.linalg.solve(matrix, rhs)
        solves += 1
        moved = False
        for index, element in enumerate(network.saturable):
            flux = state.flux_terms[index] + branch_voltage(nodes, element.p, element.q)
            segment = element.curve.segments[segments[index]]
            if flux < segment.lower:
                segments[index] = max(segments[index] - 1, 0)
                moved = True
            elif flux >= segment.upper:
                segments[index] = min(segments[index] + 1, 7)
                moved = True
        if not moved:
            break
        if solves == max_solves:
            converged = False
            break
    flux_terms = []
    for index, element in enumerate(network.saturable):
        flux = state.flux_terms[index] + branch_voltage(nodes, element.p, element.q)
        flux_terms.append(2 * flux - state.flux_terms[index])
    sources = []
    currents = []
    for index, element in enumerate(network.linear):
        conductance = element.conductance(network.dt)
        voltage = branch_voltage(nodes, element.p, element.q)
        current = conductance * voltage + state.sources[index]
        currents.append(current)
        sources.append(conductance * voltage + current)
    norton = [(terminal.conductance, -terminal.conductance * nodes[terminal.node])
              for terminal in network.terminals]
    new_state = State(state.volts, flux_terms, sources, currents, segments, list(nodes))
    return new_state, solves, converged, norton


