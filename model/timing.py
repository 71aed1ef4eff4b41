"""Cycle estimate of steps on the issue sequencer."""

from dataclasses import dataclass

# guesses, in clk_core cycles
START_LATENCY = 4          # start condition met to first issue
HISTORY_EXTRA = 8          # history unit fill and Norton reads, beyond one op a cycle
NORTON_CYCLES = 8          # NORTON packet into the transmit FIFO
LINK_OUT = 16              # transmit FIFO to the link partner
LINK_IN = 14               # link partner to the packet decoder
FLIT_CYCLES = 0.8          # one flit a link cycle
DECODE_CYCLES = 2          # decoder time per received flit


@dataclass
class SlotRun:
    slot: int
    tag: int
    solves: list             # per solve, the list of word distances
    holds: list              # per solve, the restamps
    history_ops: int
    started: int
    issued: int = 0
    solve: int = 0
    word: int = 0
    next_due: int = 0
    phase: str = "issue"
    decide_at: int = 0
    done_at: int = 0
    first_issue: int = None


@dataclass
class Completion:
    slot: int
    tag: int
    time: int              # the slot is idle again; the NORTON packet is in the FIFO
    arrival: int           # the NORTON packet reaches the link partner
    started: int


class Sequencer:
    """Rough timing of the running steps.

    The functional model says what a step computes, and this estimate says
    when it runs, so that the case generator can place packets and strobes
    inside a running step or between steps with a wide margin. It follows
    the sequencer's rules: one word a cycle, from the slot with the fewest
    words issued in its current step and then the lowest slot, END_WAIT after
    a solve's last word and one held cycle for each restamp. The constants of
    this module are guesses for what the interface specification leaves
    open, and the cases keep margins of a hundred cycles or more around them.
    """

    def __init__(self, params):
        self.params = params
        self.now = 0
        self.running = {}
        self.hold_cycles = 0
        self.busy_cycles = 0

    def start(self, result, time):
        solves = [[distance for _, distance in trace.words] for trace in result.traces]
        holds = [len(trace.moves) for trace in result.traces]
        run = SlotRun(result.slot, result.tag, solves, holds, result.history_ops, time)
        run.next_due = time + START_LATENCY
        self.running[result.slot] = run

    def run_until(self, limit, stop_at_first=False):
        """Advance to cycle limit; return the completions on the way."""
        completions = []
        end_wait = self.params["END_WAIT"]
        while self.now < limit and self.running:
            cycle = self.now

            # decide the solves and end the steps due in this cycle
            for slot in sorted(self.running):
                run = self.running[slot]
                if run.phase == "wait" and run.decide_at <= cycle:
                    if run.solve + 1 < len(run.solves):
                        run.solve += 1
                        run.word = 0
                        run.phase = "issue"
                        run.next_due = cycle + 1
                    else:
                        run.phase = "history"
                        run.done_at = cycle + run.history_ops + HISTORY_EXTRA + NORTON_CYCLES
                if run.phase == "history" and run.done_at <= cycle:
                    completions.append(Completion(slot, run.tag, cycle, cycle + LINK_OUT, run.started))
                    del self.running[slot]
            if completions and stop_at_first:
                return completions

            # issue one word, unless the pipeline holds
            if self.hold_cycles:
                self.hold_cycles -= 1
            else:
                due = [run for run in self.running.values()
                       if run.phase == "issue" and run.next_due <= cycle]
                if due:
                    run = min(due, key=lambda candidate: (candidate.issued, candidate.slot))
                    if run.first_issue is None:
                        run.first_issue = cycle
                    distance = run.solves[run.solve][run.word]
                    run.issued += 1
                    run.word += 1
                    if distance == 0:
                        run.phase = "wait"
                        run.decide_at = cycle + end_wait
                        self.hold_cycles += run.holds[run.solve]
                    else:
                        run.next_due = cycle + distance
            self.busy_cycles += 1
            self.now += 1
        if not self.running:
            self.now = max(self.now, limit)
        return completions
