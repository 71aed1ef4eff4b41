#!/usr/bin/env python3
"""Schedule report."""

import argparse
import os
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import compiler, images, isa, make_cases, params, transformer  # noqa: E402


def hand_summary():
    words, times = make_cases.hand_schedule()
    ops = sum(1 for word in words for op in isa.decode_word(word)[0] if not op.empty)
    return ops, len(words), times[-1] + params.get()["END_WAIT"]


def main(argv=None):
    """Print each schedule's op count, word count and critical path.

    The transformer model and the zero-pivot model are compiled, and the
    hand-made schedule of the dependent_words case is listed with them. The
    last column estimates four slots that start together and run the
    schedule four times each, for which the throughput requirement allows
    16 solves of compiler.solve_cycles each (2,048 cycles at three lanes).
    The schedules are compiled for the package's DEFAULT_LANES. The compiled
    transformer schedule is also run through the model and compared with
    numpy's solution of the same matrix. Returns 1 when a schedule breaks a
    limit.
    """
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--listing", action="store_true", help="print the transformer schedule word by word")
    args = parser.parse_args(argv)
    package = params.get()
    net = transformer.build()
    _, table = compiler.word_budget(net, package)

    print("Word budget for the transformer model at %d lanes, %d cycles a solve"
          % (package["DEFAULT_LANES"], compiler.solve_cycles(package)))
    for label, value in table:
        print("  %-52s %6d" % (label, value))
    print()

    failed = False
    rows = []
    print("Compiling the transformer model")
    program = compiler.compile_network(net, package, check=False)
    rows.append(("transformer", program))
    print("Compiling the zero-pivot model")
    zero = compiler.compile_network(make_cases.zero_pivot_network(), package, check=False)
    rows.append(("zero_pivot", zero))
    print()

    print("%-14s %5s %5s %9s %11s %7s %14s" % ("schedule", "ops", "words", "path (cy)", "chain (cy)", "budget",
                                              "4 slots (cy)"))
    for name, candidate in rows:
        own_budget, _ = compiler.word_budget(candidate.network, package)
        print("%-14s %5d %5d %9d %11d %7d %14d" % (name, candidate.op_count, candidate.word_count,
                                                 candidate.span, candidate.dependency_path, own_budget,
                                                 compiler.step_cycles(candidate)))
        for problem in compiler.check_limits(candidate):
            print("  FAIL %s" % problem)
            failed = True
    ops, words, span = hand_summary()
    print("%-14s %5d %5d %9d %11s %7s" % ("hand-made", ops, words, span, "-", "-"))
    print()

    print("Numerical check against numpy (error relative to the largest node voltage)")
    states = [("steady state", transformer.phasor_state(net))]
    states += [("workload slot %d" % slot, state)
               for slot, state in enumerate(make_cases.workload_states(net)) if slot]
    for label, state in states:
        error = images.check_solve(program, state)
        print("  transformer, %-20s %.2e" % (label, error))
    print("  elimination tree height %d, order %s" % (program.tree_height, program.order))

    if args.listing:
        print()
        print(program.listing())
    print()
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
