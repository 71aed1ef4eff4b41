"""Schedule compiler tests."""

import dataclasses
import functools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import compiler, fp32, images, isa, network, packets, params, transformer  # noqa: E402
from model.engine import Engine  # noqa: E402


@functools.lru_cache(maxsize=None)
def transformer_program():
    return compiler.compile_network(transformer.build())


def test_transformer_fits():
    program = transformer_program()
    budget, table = compiler.word_budget(program.network)
    shared = compiler.step_cycles(program)
    print("ops %d, words %d, critical path %d cycles, chain %d cycles, budget %d words, four slots %d cycles"
          % (program.op_count, program.word_count, program.span, program.dependency_path, budget, shared))
    limit = compiler.solve_cycles(program.params)
    assert program.network.size == 16
    assert program.word_count <= budget
    assert program.span <= 4 * limit
    assert shared <= 16 * limit
    assert not compiler.check_limits(program)
    assert table[-1] == ("words per solve", budget)


def ops_without_lane(words, lanes):
    """Live ops of encoded words in positions that have no lane."""
    return sum(1 for word in words for op in isa.decode_word(word)[0][lanes:] if not op.empty)


def test_schedule_fits_the_lanes():
    """The schedule leaves the ops without a lane empty; one compiled for four lanes does not."""
    lanes = params.get()["DEFAULT_LANES"]
    words = transformer_program().encoded()
    assert ops_without_lane(words, lanes) == 0
    four = compiler.compile_network(transformer.build(), dict(params.get(), DEFAULT_LANES=4))
    assert compiler.solve_cycles(four.params) == 96
    assert ops_without_lane(four.encoded(), 3) > 0
    print("%d lanes: %d words; 4 lanes: %d words, four slots in %d cycles"
          % (lanes, len(words), four.word_count, compiler.step_cycles(four)))


def test_schedule_keeps_close_to_its_bounds():
    """The critical path stays within 30 % of the dependency chain or two cycles a word.

    Neither bound counts the two reciprocals that the 16 pivots share or the
    one capture a word, which keep the path above both.
    """
    program = transformer_program()
    bound = max(program.dependency_path, 2 * program.word_count + program.params["END_WAIT"])
    print("critical path %d cycles against a bound of %d" % (program.span, bound))
    assert program.span <= 1.3 * bound


def test_limits_catch_a_long_schedule():
    program = transformer_program()
    budget, _ = compiler.word_budget(program.network)
    extra = budget - program.word_count + 1
    lanes = program.params["DEFAULT_LANES"]
    longer = dataclasses.replace(program, words=program.words + [[None] * lanes] * extra,
                                 times=program.times + [program.times[-1] + 2 * (n + 1) for n in range(extra)],
                                 distances=program.distances + [0] * extra)
    problems = compiler.check_limits(longer)
    assert any("budget" in problem for problem in problems), problems
    late = 4 * compiler.solve_cycles(program.params)
    slow = dataclasses.replace(program, times=program.times[:-1] + [late])
    assert any("critical path" in problem for problem in compiler.check_limits(slow))
    spread = dataclasses.replace(program, distances=[15] * (program.word_count - 1) + [0])
    assert any("slots of" in problem for problem in compiler.check_limits(spread))


def test_compile_is_deterministic():
    again = compiler.compile_network(transformer.build())
    assert again.encoded() == transformer_program().encoded()


def saturated_states(net):
    leg = net.saturable[0].curve
    states = [transformer.phasor_state(net), transformer.phasor_state(net, 1.2, 0.7)]
    for index in (1, 4, 5):
        breakpoint = leg.segments[index].upper * net.dt / 2
        states.append(transformer.phasor_state(net, 1.0, 0.0, [breakpoint, -breakpoint, 0.0, 0.0, 0.0]))
    return states


def test_solution_matches_numpy():
    program = transformer_program()
    for state in saturated_states(program.network):
        error = images.check_solve(program, state)
        print("segments %s: error %.2e" % (state.segments, error))
        assert error < 1e-5


def run_steps(program, state, volts_of_step, steps, reference=True):
    """Run steps in the model; yield the engine, its result and the float64 reference."""
    net = program.network
    engine = Engine()
    images.load_engine(engine, images.build(program, state, 0, 0), 0, program.encoded())
    engine.control = 1
    for step in range(steps):
        volts = volts_of_step(step)
        padded = [fp32.bits(volt) for volt in volts] + [0] * (6 - len(volts))
        engine.receive(packets.voltage(0, step + 1, padded))
        engine.strobe()
        result = engine.take_started()[0]
        engine.finish(0)
        if not reference:
            yield engine, result, None, None, None, None
            continue
        state = network.State(volts, state.flux_terms, state.sources, state.currents, state.segments, state.nodes)
        state, solves, converged, norton = network.reference_step(net, state)
        yield engine, result, state, solves, converged, norton


def test_steps_match_float_reference():
    program = transformer_program()
    net = program.network
    leg = net.saturable[0].curve
    knee = leg.segments[4].upper * net.dt / 2
    start = transformer.phasor_state(net)
    voltage = start.nodes[net.saturable[0].p] - start.nodes[net.saturable[0].q]
    scale = 2 / net.dt
    offset = (knee * scale - 3 * voltage - (start.flux_terms[0] - voltage)) / scale
    state = transformer.phasor_state(net, flux_offsets=[offset, 0, 0, 0, 0])
    resolves = 0
    for engine, result, reference, solves, converged, norton in run_steps(
            program, state, lambda step: transformer.terminal_voltages(step * net.dt), 5):
        assert result.solves == solves and result.converged == converged
        assert engine.segments[0][:5] == reference.segments
        currents = [fp32.value(word >> 32) for word in result.norton.payload]
        expected = [current for _, current in norton]
        error = max(abs(a - b) for a, b in zip(currents, expected)) / max(abs(b) for b in expected)
        assert error < 1e-5, error
        resolves += solves - 1
    assert resolves >= 1


def random_network(seed):
    """A random mesh of resistors, inductors and saturable branches."""
    generator = random.Random(seed)
    size = generator.randint(5, 14)
    nodes = ["n%d" % index for index in range(size)]
    terminals = [network.Terminal("T%d" % index, index, generator.uniform(0.5, 5.0))
                 for index in range(min(6, size - 2))]
    pairs = set()
    for node in range(1, size):
        pairs.add((generator.randrange(node), node))
    while len(pairs) < size + size // 2:
        a, b = sorted(generator.sample(range(size), 2))
        pairs.add((a, b))
    conductances = []
    linear = []
    saturable = []
    for a, b in sorted(pairs):
        kind = generator.random()
        if kind < 0.3 or len(linear) + len(saturable) >= 16:
            conductances.append(network.Conductance("g%d_%d" % (a, b), a, b, generator.uniform(0.1, 2.0)))
        elif kind < 0.7 or len(saturable) >= 8:
            linear.append(network.LinearBranch("l%d_%d" % (a, b), a, b, generator.uniform(1e-6, 1e-4)))
        else:
            curve = network.Curve.from_slopes([1e-6, 2e-6], [5e-5, 2e-5, 1e-6])
            saturable.append(network.SaturableBranch("s%d_%d" % (a, b), a, b, curve))
    for node in range(size):
        if generator.random() < 0.3:
            linear_room = len(linear) + len(saturable) < 16
            if linear_room:
                linear.append(network.LinearBranch("lg%d" % node, node, None, generator.uniform(1e-5, 1e-3)))
    net = network.Network("random%d" % seed, nodes, terminals, conductances, linear, saturable)
    net.validate()
    return net


def test_random_networks():
    for seed in range(6):
        net = random_network(seed)
        program = compiler.compile_network(net, check=False)
        generator = random.Random(seed)
        state = network.State([generator.uniform(-1, 1) for _ in net.terminals],
                              [generator.uniform(-1, 1) for _ in net.saturable],
                              [generator.uniform(-0.1, 0.1) for _ in net.linear],
                              [0.0] * len(net.linear),
                              [3] * len(net.saturable), [0.0] * net.size)
        error = images.check_solve(program, state)
        print("%s: %d nodes, %d ops, %d words, path %d, error %.2e"
              % (net.name, net.size, program.op_count, program.word_count, program.span, error))
        assert error < 1e-5


def test_zero_pivot_flag():
    from model.make_cases import zero_pivot_network
    net = zero_pivot_network()
    program = compiler.compile_network(net)
    state = network.State([100.0, -50.0], [1.0e6], [0.25], [0.0], [0], [0.0] * net.size)
    steps = list(run_steps(program, state, lambda step: [120.0, -80.0], 1, reference=False))
    engine, result = steps[0][0], steps[0][1]
    assert engine.flags == 0x4
    # the isolated node solves to zero, so the flux is the flux term plus node a's voltage
    history = engine.hist[0]
    assert fp32.value(history[17] & 0xFFFFFFFF) != 0.0
    assert result.solves == 1


def test_numeric_check_fails_on_a_wrong_op():
    program = transformer_program()
    state = transformer.phasor_state(program.network)
    update = next(op for op in program.ops if op.name.startswith("upd"))
    update.neg ^= 1
    try:
        images.check_solve(program, state)
    except AssertionError:
        pass
    else:
        raise AssertionError("a wrong sign in an update was not noticed")
    finally:
        update.neg ^= 1
    images.check_solve(program, state)


if __name__ == "__main__":
    from runner import run
    sys.exit(run(globals()))
