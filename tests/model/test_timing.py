"""Sequencer estimate tests."""

import dataclasses
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import make_cases, params, timing  # noqa: E402


@dataclasses.dataclass
class Trace:
    words: list
    restamps: tuple = ()


@dataclasses.dataclass
class Step:
    slot: int
    traces: list
    tag: int = 1
    history_items: int = 18


def run(steps, package=None):
    """Start the steps together at cycle 0; return the sequencer and the completions by slot."""
    sequencer = timing.Sequencer(package or params.get())
    for step in steps:
        sequencer.start(step, 0)
    done = {}
    while sequencer.running:
        for completion in sequencer.run_until(sequencer.now + 10000, stop_at_first=True):
            done[completion.slot] = completion
    return sequencer, done


def schedule(distances, restamps=()):
    return Trace([(address, distance) for address, distance in enumerate(distances)], tuple(restamps))


def test_one_slot_by_hand():
    """Start at 0, words due 2 cycles later, decision END_WAIT after the last, history, NORTON.

    Words issue at 2, 4 and 6, the decision falls at 6 + 18 = 24, the
    history program starts at 26 and ends 2 * 18 + 10 cycles later at 72,
    and the slot is idle 19 cycles after that. A capture in the first word
    that moves its segment puts the flux on the write bus at 11 and holds
    the pipeline at 18, inside the end wait, which moves everything after it
    by one cycle.
    """
    sequencer, done = run([Step(0, [schedule([2, 2, 0])])])
    assert done[0].time == 91, done[0]
    assert done[0].arrival == 91 + timing.LINK_OUT
    assert sequencer.busy_cycles == 90 and sequencer.hold_count == 0

    sequencer, done = run([Step(0, [schedule([2, 2, 0], restamps=[0])])])
    assert done[0].time == 92 and sequencer.hold_count == 1
    print("one slot idle at 91, with one restamp at 92")


def test_issue_choice_staggers_the_slots():
    """Three slots start together, each word due two cycles after the one before.

    Slot 0 issues in the even cycles and slot 1 in the odd ones, so slot 2
    competes with slot 1 in every odd cycle. Slot 1 wins while its count
    plus SLOT_STAGGER (16) is at most slot 2's count plus 32, that is for its
    first 17 words, up to cycle 35, and slot 2 issues first at cycle 37.
    Without the offset, slot 2 would issue at cycle 4.
    """
    package = params.get()
    assert package["SLOT_STAGGER"] == 16
    steps = [Step(slot, [schedule([2] * 99 + [0])]) for slot in range(3)]

    def first_issues(package):
        sequencer = timing.Sequencer(package)
        for step in steps:
            sequencer.start(step, 0)
        runs = dict(sequencer.running)
        sequencer.run_until(200)
        return [runs[slot].first_issue for slot in range(3)], runs[1].issue_times

    first, slot1 = first_issues(package)
    assert first == [2, 3, 37], first
    assert slot1[:18] == list(range(3, 37, 2)) + [39], slot1[:18]
    first, _ = first_issues(dict(package, SLOT_STAGGER=0))
    assert first == [2, 3, 4], first
    print("slot 2 first issues at 37 with the offset and at 4 without")


def test_hand_schedule_against_the_rtl():
    """The hand-made schedule of dependent_words alone, as the RTL ran it.

    Its step of two solves with two restamps took 179 cycles from the strobe
    to the NORTON packet at the link partner in the testbench, and the
    estimate gives the same. The schedule does not depend on the compiler.
    """
    session = make_cases.dependent_words()
    strobe, arrival = next((strobe, arrival) for slot, tag, _, strobe, arrival in session.norton_log
                           if (slot, tag) == (0, 1))
    assert arrival - strobe == 179, arrival - strobe
    print("hand-made schedule alone: 179 cycles to the NORTON packet")


def test_shared_step_counts_every_word():
    """Four slots of four solves take longer than the words alone and grow with them."""
    package = params.get()
    short = timing.shared_step([2] * 49 + [0], package, 18)
    longer = timing.shared_step([2] * 59 + [0], package, 18)
    assert 16 * 50 < short < longer
    assert longer - short >= 16 * 10 - 20, (short, longer)
    print("50 words: %d cycles, 60 words: %d cycles" % (short, longer))


if __name__ == "__main__":
    from runner import run as run_tests
    sys.exit(run_tests(globals()))
