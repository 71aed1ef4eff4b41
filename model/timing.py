"""Cycle estimate of steps on the issue sequencer."""

from dataclasses import dataclass, field

# step control, in clk_core cycles, as measured on the RTL
START_LATENCY = 2          # start of a step to its first word being due
HISTORY_START = 2          # solve decision to the start of the history program
HISTORY_FILL = 10          # history program beyond two cycles an item
NORTON_CYCLES = 19         # history done to the slot being idle, its NORTON packet in the FIFO

# link, as the case player sees it
LINK_OUT = 11              # slot idle to the NORTON packet at the link partner
LINK_IN = 17               # link partner to the packet decoder
FLIT_CYCLES = 0.8          # one flit a link cycle
DECODE_CYCLES = 2          # decoder time per received flit


@dataclass
class SlotRun:
    slot: int
    tag: int
    solves: list             # per solve, the list of word distances
    restamps: list           # per solve, the set of word positions whose capture restamps
    history_items: int
    started: int
    state: str = "issue"
    solve: int = 0
    word: int = 0
    issued: int = 0
    due_in: int = 0
    end_in: int = 0
    decided: int = None
    done_at: int = None
    first_issue: int = None
    issue_times: list = field(default_factory=list)


@dataclass
class Completion:
    slot: int
    tag: int
    time: int              # the slot is idle again; the NORTON packet is in the FIFO
    arrival: int           # the NORTON packet reaches the link partner
    started: int


class Sequencer:
    """Cycle by cycle timing of the running steps.

    The functional model says what a step computes, and this estimate says
    when it runs, so that the case generator can place packets and strobes
    inside a running step or between steps. It follows the sequencer of the
    RTL cycle by cycle. A word is due a distance of unheld cycles after the
    slot's previous word, and in each cycle without a hold one due word
    issues, from the slot with the lowest sum of the words that it has
    issued in its step and SLOT_STAGGER times its slot number, the lowest
    slot among equals. A solve is decided END_WAIT unheld cycles after its
    last word, and the next solve's first word is due in the cycle after. A
    capture that moves a segment puts its flux on the write bus
    WRITE_STAGE unheld cycles after its word and holds the pipeline
    RESTAMP_STAGE cycles later. After the last solve, the one history unit
    runs the slots in turn, and each slot is idle once its NORTON packet is
    written. The constants of this module were read off RTL runs.
    """

    def __init__(self, params):
        self.params = params
        self.now = 0
        self.running = {}
        self.busy_cycles = 0
        self.hold_count = 0
        self.holds = set()
        self.flights = []           # unheld cycles until the write bus, of each capture that restamps
        self.history_free = 0
        self.history_queue = []

    def start(self, result, time):
        solves = [[distance for _, distance in trace.words] for trace in result.traces]
        restamps = [set(trace.restamps) for trace in result.traces]
        run = SlotRun(result.slot, result.tag, solves, restamps, result.history_items, time)
        run.due_in = START_LATENCY
        self.running[result.slot] = run

    def _history(self, cycle):
        """Start the next waiting slot's history program when the unit is free."""
        if self.history_queue and self.history_free <= cycle:
            run = min(self.history_queue, key=lambda candidate: candidate.slot)
            if run.decided + HISTORY_START <= cycle:
                self.history_queue.remove(run)
                finish = cycle + 2 * run.history_items + HISTORY_FILL
                self.history_free = finish
                run.done_at = finish + NORTON_CYCLES
                run.state = "norton"

    def run_until(self, limit, stop_at_first=False):
        """Advance to cycle limit; return the completions on the way."""
        completions = []
        stagger = self.params["SLOT_STAGGER"]
        end_wait = self.params["END_WAIT"]
        write_stage = self.params["WRITE_STAGE"]
        restamp_stage = self.params["RESTAMP_STAGE"]
        min_distance = self.params["MIN_DISTANCE"]
        runs = [self.running[slot] for slot in sorted(self.running)]
        while self.now < limit and runs:
            cycle = self.now

            # end the steps whose NORTON packet is written
            for run in runs:
                if run.state == "norton" and run.done_at <= cycle:
                    completions.append(Completion(run.slot, run.tag, cycle, cycle + LINK_OUT, run.started))
                    del self.running[run.slot]
            if completions:
                runs = [run for run in runs if run.slot in self.running]
                if stop_at_first:
                    return completions
                if not runs:
                    break

            hold = cycle in self.holds
            if hold:
                self.holds.discard(cycle)
                self.hold_count += 1
            else:
                # decide the solves whose end wait is over
                for run in runs:
                    if run.state == "wait":
                        run.end_in -= 1
                        if run.end_in <= 0:
                            # the count below starts in this cycle, so the first word is due in the next
                            if run.solve + 1 < len(run.solves):
                                run.solve += 1
                                run.word = 0
                                run.state = "issue"
                                run.due_in = 2
                            else:
                                run.state = "history"
                                run.decided = cycle
                                self.history_queue.append(run)
            if self.history_queue:
                self._history(cycle)

            # count down to the next due word and to the write bus of restamping captures
            winner = None
            if not hold:
                for run in runs:
                    if run.state == "issue" and run.started < cycle:
                        if run.due_in > 0:
                            run.due_in -= 1
                        if run.due_in == 0:
                            if winner is None or (run.issued + stagger * run.slot
                                                  < winner.issued + stagger * winner.slot):
                                winner = run
                if self.flights:
                    landed = [count - 1 for count in self.flights]
                    for count in landed:
                        if count == 0:
                            self.holds.add(cycle + restamp_stage)
                    self.flights = [count for count in landed if count > 0]

            # issue one word from the slot that the sequencer picks
            if winner is not None:
                run = winner
                if run.first_issue is None:
                    run.first_issue = cycle
                run.issue_times.append(cycle)
                distance = run.solves[run.solve][run.word]
                if run.word in run.restamps[run.solve]:
                    self.flights.append(write_stage)
                run.issued += 1
                run.word += 1
                if distance == 0:
                    run.state = "wait"
                    run.end_in = end_wait
                else:
                    run.due_in = max(distance, min_distance)

            for run in runs:
                if run.started < cycle:
                    self.busy_cycles += 1
                    break
            self.now += 1
        if not self.running:
            self.now = max(self.now, limit)
        return completions


@dataclass
class _Solves:
    slot: int
    tag: int
    traces: list
    history_items: int


@dataclass
class _Trace:
    words: list
    restamps: tuple = ()


def shared_step(distances, params, history_items):
    """Cycles from a common start until every slot has run MAX_SOLVES solves of one schedule.

    This is the step of the throughput requirement, with CONTEXTS slots, no
    restamps and the NORTON packets written.
    """
    sequencer = Sequencer(params)
    trace = _Trace([(address, distance) for address, distance in enumerate(distances)])
    for slot in range(params["CONTEXTS"]):
        sequencer.start(_Solves(slot, 0, [trace] * params["MAX_SOLVES"], history_items), 0)
    finish = 0
    while sequencer.running:
        for completion in sequencer.run_until(sequencer.now + 100000, stop_at_first=True):
            finish = max(finish, completion.time)
    return finish
