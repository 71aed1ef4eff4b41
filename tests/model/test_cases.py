"""Test case files: format, freshness and what each case claims to cover."""

import dataclasses
import math
import os
import sys
import types

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import casegen, compiler, fp32, images, isa, make_cases, packets, params, timing  # noqa: E402
from model.engine import Engine  # noqa: E402

CASE_FOLDER = os.path.join(ROOT, "tests", "cases")

_sessions = {}


def session_of(name):
    if name not in _sessions:
        _sessions[name] = getattr(make_cases, name)()
    return _sessions[name]


def test_every_case_file_is_current():
    names = [function.__name__ for function in make_cases.CASES]
    assert len(names) == 11
    for name in names:
        path = os.path.join(CASE_FOLDER, name + ".hex")
        assert os.path.isfile(path), "missing %s; run model/make_cases.py" % path
        with open(path) as handle:
            assert handle.read() == session_of(name).text(), "%s is stale; run model/make_cases.py" % path
        print("%s is current" % name)


def test_case_format():
    for function in make_cases.CASES:
        path = os.path.join(CASE_FOLDER, function.__name__ + ".hex")
        with open(path) as handle:
            text = handle.read()
        assert casegen.check_text(text) == [], function.__name__


def test_format_check_fails_on_bad_files():
    text = session_of("single_step").text()
    lines = text.split("\n")
    reply = next(number for number, line in enumerate(lines) if line.startswith("04"))
    cases = {
        "header": "\n".join(lines[1:]),
        "command": text.replace("\n03", "\n09", 1),
        "width": text.replace("\n03", "\n003", 1),
        "cut packet": "\n".join(lines[:reply + 1] + lines[reply + 2:]),
        "no end": "\n".join(lines[:-2]) + "\n",
    }
    for label, bad in cases.items():
        assert casegen.check_text(bad), "check passed a file with a bad %s" % label


def test_single_step_and_history():
    session = session_of("single_step")
    results = session.step_results
    assert [result.solves for result in results] == [1]
    assert session.engine.steps[0] == 1 and session.engine.flags == 0


def test_saturation_solves_and_offset():
    session = session_of("saturation")
    results = session.step_results
    assert [result.solves for result in results] == [2, 3, 4, 4]
    assert [result.converged for result in results] == [True, True, True, False]
    assert session.engine.nonconv[0] == 1

    # the first step's knee crossing changes the offset, and the NORTON packet shows it
    first = results[0]
    old, new = first.traces[0].moves[0][1:]
    curve = make_cases.transformer_program().network.saturable[0].curve
    assert curve.segments[old].offset != curve.segments[new].offset

    class KeepOffset(Engine):
        def curve_search(self, slot, branch, flux):
            word = self.fact[branch % 4][32 * slot + 28 + branch // 4]
            move = Engine.curve_search(self, slot, branch, flux)
            if move is not None:
                physical = 32 * slot + 28 + branch // 4
                rewritten = self.fact[branch % 4][physical]
                self.fact[branch % 4][physical] = (rewritten & 0xFFFFFFFF) | (word & ~0xFFFFFFFF)
            return move

    program = make_cases.transformer_program()
    state = make_cases.crossing_state(program.network, 0, make_cases.knee(curve, 4))
    payloads = []
    for engine in (Engine(), KeepOffset()):
        images.load_engine(engine, images.build(program, state, 0, 0), 0, program.encoded())
        engine.control = 1
        engine.receive(packets.voltage(0, 1, make_cases.step_volts(0)))
        engine.strobe()
        result = engine.take_started()[0]
        payloads.append((result.solves, result.norton.payload))
    assert payloads[0] == (2, first.norton.payload)
    assert payloads[1][1] != payloads[0][1]


def workload_problems(session):
    """Problems of a workload session, such as a step without four solves or a packet outside its step."""
    problems = []
    slots = len(make_cases.WORKLOAD_SLOTS)
    steps = make_cases.WORKLOAD_STEPS
    tags = list(range(1, steps + 1))
    results = {(result.slot, result.tag): result for result in session.step_results}
    if sorted(results) != [(slot, tag) for slot in range(slots) for tag in tags]:
        problems.append("steps run: %s" % sorted(results))

    # count the solves and where the segments move
    for (slot, tag), result in sorted(results.items()):
        setting = make_cases.WORKLOAD_SLOTS[slot]
        if result.solves != 4:
            problems.append("slot %d step %d took %d solves" % (slot, tag, result.solves))
        if not all(trace.moves for trace in result.traces[:3]):
            problems.append("slot %d step %d crossed fewer than three segments" % (slot, tag))
        moves = [move[0] for trace in result.traces for move in trace.moves]
        counts = [moves.count(branch) for branch in (setting.leg, setting.yoke)]
        if len(moves) != sum(counts) or min(counts) < 3:
            problems.append("slot %d step %d moved branches %s" % (slot, tag, moves))

    # check the strobes, deadline and NORTON packets
    interval = make_cases.workload_step()
    strobes = [session.strobe_times.get(tag) for tag in tags]
    if None in strobes or any(later - earlier != interval for earlier, later in zip(strobes, strobes[1:])):
        problems.append("strobes at %s" % strobes)
    if session.deadline != interval:
        problems.append("deadline %s" % session.deadline)
    nortons = sorted((slot, tag) for slot, tag, *_ in session.norton_log)
    if nortons != sorted(results):
        problems.append("NORTON packets for %s" % nortons)
    for slot, tag, _, strobe, arrival in session.norton_log:
        if strobe is None or arrival - strobe > interval - 100:
            problems.append("slot %d step %d NORTON at %s after its strobe" % (slot, tag, strobe and arrival - strobe))
    solves = sum(result.solves for result in session.step_results)
    if not solves or session.sequencer.busy_cycles > compiler.solve_cycles() * solves:
        problems.append("%d busy cycles for %d solves" % (session.sequencer.busy_cycles, solves))

    # send each step's VOLTAGE packets while the step before runs
    arrivals = {(slot, tag): time for slot, tag, time in session.voltage_log}
    ends = {(slot, tag): arrival - timing.LINK_OUT for slot, tag, _, _, arrival in session.norton_log}
    starts = {(slot, tag): start for slot, tag, start, _, _ in session.norton_log}
    for slot in range(slots):
        for tag in tags[1:]:
            arrival = arrivals.get((slot, tag))
            before = (slot, tag - 1)
            if arrival is None or not starts.get(before, math.inf) < arrival < ends.get(before, -math.inf):
                problems.append("slot %d step %d VOLTAGE at %s, outside step %d" % (slot, tag, arrival, tag - 1))
    return problems


def test_workload():
    session = session_of("workload")
    problems = workload_problems(session)
    assert problems == [], problems
    for slot in range(len(make_cases.WORKLOAD_SLOTS)):
        results = [result for result in session.step_results if result.slot == slot]
        print("slot %d: solves per step %s, not converged %d, holds %d"
              % (slot, [result.solves for result in results], session.engine.nonconv[slot],
                 sum(result.holds for result in results)))
    latency = max(arrival - strobe for _, _, _, strobe, arrival in session.norton_log)
    print("estimated NORTON latency at most %d cycles, %.1f busy cycles a solve"
          % (latency, session.sequencer.busy_cycles / sum(result.solves for result in session.step_results)))


def test_workload_check_fails_on_bad_sessions():
    session = session_of("workload")
    short = dataclasses.replace(session.step_results[5], solves=3, traces=session.step_results[5].traces[:3])
    late = list(session.norton_log)
    late[2] = late[2][:4] + (late[2][3] + make_cases.workload_step(),)
    strobes = dict(session.strobe_times)
    strobes[4] += 1
    slow_busy = (compiler.solve_cycles() + 1) * 128
    bad = {
        "three solves": {"step_results": session.step_results[:5] + [short] + session.step_results[6:]},
        "missing step": {"step_results": session.step_results[1:]},
        "late NORTON": {"norton_log": late},
        "late VOLTAGE": {"voltage_log": [(slot, tag, time + 2 * make_cases.workload_step())
                                         for slot, tag, time in session.voltage_log]},
        "strobe spacing": {"strobe_times": strobes},
        "slow sequencer": {"sequencer": types.SimpleNamespace(busy_cycles=slow_busy)},
    }
    for label, change in bad.items():
        fields = dict(vars(session), **change)
        assert workload_problems(types.SimpleNamespace(**fields)), "check passed a workload with a %s" % label
        print("workload check catches a %s" % label)


def test_workload_keeps_the_schedule():
    """The slots share the compiled transformer schedule and differ only in two curves."""
    session = session_of("workload")
    program = make_cases.transformer_program()
    words = program.encoded()
    assert session.engine.sched[:len(words)] == words
    assert all(config & 0xFF == 0 for config in session.engine.slot_config)
    plain = program.network
    for slot, setting in enumerate(make_cases.WORKLOAD_SLOTS):
        net = make_cases.workload_network(slot)
        assert net.nodes == plain.nodes and net.terminals == plain.terminals
        assert net.conductances == plain.conductances and net.linear == plain.linear
        changed = [branch for branch, (ours, theirs) in enumerate(zip(net.saturable, plain.saturable))
                   if ours.curve != theirs.curve]
        assert changed == sorted((setting.leg, setting.yoke)), slot
    assert compiler.compile_network(make_cases.workload_network(3)).encoded() == words


def test_late_and_early_counters():
    engine = session_of("late_and_early").engine
    assert (engine.steps[0], engine.late[0], engine.missed[0], engine.err_overrun) == (4, 2, 1, 1)


def test_config_while_running():
    session = session_of("config_while_running")
    engine = session.engine
    assert engine.err_dropped == 2
    assert engine.hist[2][50] == 0x0123456789ABCDEF
    last = [result for result in session.step_results if result.slot == 0][-1]
    currents = [word >> 32 for word in last.norton.payload]
    assert currents[3:] == [fp32.POS_ZERO] * 3 and all(currents[:3])
    second = [result for result in session.step_results if result.slot == 0][-2]
    assert all(word >> 32 for word in second.norton.payload)


def test_zero_pivot_and_bad_packets():
    zero = session_of("zero_pivot")
    assert zero.step_results and zero.engine.flags == 0
    bad = session_of("bad_packets")
    assert bad.engine.err_bad == 7 and bad.engine.err_framing == 0
    assert bad.step_results[0].tag == 1


def issue_times(words):
    times = []
    time = 0
    for word in words:
        times.append(time)
        time += isa.decode_word(word)[1]
    return times


def test_hand_schedule_distances():
    """The hand-made schedule reads at exactly the distances it claims."""
    words, claimed = make_cases.hand_schedule()
    times = issue_times(words)
    assert times == claimed
    package = params.get()
    writes = {}
    bank_writes = []
    pivots = {}
    distances = set()
    recip_distances = set()
    word_gaps = {later - earlier for earlier, later in zip(times, times[1:])}
    captures = []
    for time, word in zip(times, words):
        ops, _ = isa.decode_word(word)
        for lane, op in enumerate(ops):
            if op.empty:
                continue
            keys = []
            for code in (op.xsel, op.ysel):
                if code < 16:
                    keys.append(("b", code))
                elif code < 20:
                    keys.append(("l", lane, code - 16))
                elif code in (24, 25):
                    recip_distances.add(time - pivots[code - 24])
            if not op.hist:
                keys.append(("f", op.bank, op.word, op.half))
            for key in keys:
                if key in writes:
                    distances.add(time - writes[key])
        for lane, op in enumerate(ops):
            if op.empty:
                continue
            if op.flag in (isa.FLAG_PIVOT0, isa.FLAG_PIVOT1):
                pivots[op.flag - 1] = time
            if op.flag == isa.FLAG_CAPTURE:
                captures.append((time, isa.capture_index(op)))
                continue
            if op.dest == isa.DEST_BCAST:
                writes[("b", op.dsel)] = time
            if op.dest == isa.DEST_LREG:
                writes[("l", lane, op.dsel & 3)] = time
            if op.dest in (isa.DEST_BANK, isa.DEST_BANK_OTHER):
                half = op.half ^ 1 if op.dest == isa.DEST_BANK_OTHER else op.half
                writes[("f", op.bank, op.word, half)] = time
                bank_writes.append((op.bank, time + package["WRITE_STAGE"]))
    assert min(distances) == package["DEPENDENT_DISTANCE"] and 6 in distances
    assert recip_distances == {package["RECIP_DISTANCE"], package["RECIP_DISTANCE"] + 1}
    assert package["MIN_DISTANCE"] in word_gaps
    # the restamps of branches 0 and 1 meet lane writes to banks 0 and 1
    restamp = package["WRITE_STAGE"] + package["RESTAMP_STAGE"]
    flux_times = {index: time for time, index in captures if index < 2}
    for branch in (0, 1):
        due = flux_times[branch] + restamp
        assert (branch, due) in bank_writes
    assert len({index for _, index in captures if index >= 16}) == 6


def test_dependent_words_repeats():
    session = session_of("dependent_words")
    slot0 = [result for result in session.step_results if result.slot == 0]
    assert len(slot0) == 2 and slot0[0].norton.payload == slot0[1].norton.payload
    assert slot0[0].solves == 2 and slot0[0].holds == 2


def test_id_and_status_codes():
    session = session_of("config_readback")
    assert session.engine.err_dropped == 239
    text = session.text()
    identity = "%016x" % (0x58464D45 << 32 | 1 << 16 | 4 << 8 | params.get()["DEFAULT_LANES"])
    assert identity in text
    codes = []
    pending = 0
    for line in text.split("\n")[1:]:
        if not line.startswith("04"):
            continue
        if pending:
            pending -= 1
            continue
        header = packets.decode_header(int(line[8:], 16))
        pending = header.length
        codes.append(header.code)
    assert codes.count(packets.CODE_BAD_COUNT) == 3
    assert codes.count(packets.CODE_BAD_ADDRESS) >= 8



def status_codes(text):
    """Codes of the STATUS replies that a case file expects."""
    codes = []
    pending = 0
    for line in text.split("\n")[1:]:
        if not line.startswith("04"):
            continue
        if pending:
            pending -= 1
            continue
        header = packets.decode_header(int(line[8:], 16))
        pending = header.length
        if header.type == packets.STATUS:
            codes.append(header.code)
    return codes


def test_new_cases_read_only_good_ranges():
    for name in ("special_operands", "lane_registers"):
        codes = status_codes(session_of(name).text())
        assert codes and set(codes) == {packets.CODE_OK}, name
        print("%s: %d replies, all ok" % (name, len(codes)))
    assert set(status_codes(session_of("config_readback").text())) != {packets.CODE_OK}


def one_bit_nan(value):
    """The fraction bit of a NaN with one fraction bit set, else None."""
    fraction = value & 0x7FFFFF
    if fp32.is_nan(value) and fraction & (fraction - 1) == 0:
        return fraction.bit_length() - 1
    return None


def special_problems(words, banks, history, lanes):
    """(unit, operand, bit) of one-bit NaNs that special_operands leaves out."""
    seen = set()
    for word in words:
        ops, _ = isa.decode_word(word)
        for lane, op in enumerate(ops[:lanes]):
            if op.empty or op.hist:
                continue
            value = (banks[op.bank][op.word] >> (32 * op.half)) & 0xFFFFFFFF
            bit = one_bit_nan(value)
            if bit is not None:
                seen.add(("lane %d" % lane, "a" if op.bank_is_a else "c", bit))
    for hist in history:
        for record in range(16):
            for operand, word, half in (("a", 16 + 2 * record, 0), ("c", 16 + 2 * record, 1),
                                        ("b", 17 + 2 * record, 0)):
                bit = one_bit_nan((hist[word] >> (32 * half)) & 0xFFFFFFFF)
                if bit is not None:
                    seen.add(("history", operand, bit))
        for terminal in range(6):
            for operand, word in (("a", 6 + terminal // 2), ("b", 9 + terminal // 2)):
                bit = one_bit_nan((hist[word] >> (32 * (terminal % 2))) & 0xFFFFFFFF)
                if bit is not None:
                    seen.add(("history", operand, bit))
    wanted = {("lane %d" % lane, operand, bit) for lane in range(lanes) for operand in "ac"
              for bit in range(make_cases.NAN_BITS)}
    wanted |= {("history", operand, bit) for operand in "abc" for bit in range(make_cases.NAN_BITS)}
    return sorted(wanted - seen)


def test_special_operands_reach_every_nan_bit():
    lanes = params.get()["DEFAULT_LANES"]
    words, times = make_cases.special_schedule(lanes)
    banks = make_cases.special_banks(lanes)
    history = make_cases.special_history()
    assert special_problems(words, banks, history, lanes) == []
    assert issue_times(words) == times
    session = session_of("special_operands")
    slot0 = [result for result in session.step_results if result.slot == 0][0]
    conductances = [word & 0xFFFFFFFF for word in slot0.norton.payload]
    currents = [word >> 32 for word in slot0.norton.payload]
    assert currents[:3] == [fp32.QNAN] * 3 and not any(fp32.is_nan(value) for value in conductances[:3])
    print("every lane meets 23 one-bit NaNs as a and c, the history unit as a, b and c")

    # a missing bit or a missing lane is reported
    short = words[:4] + words[6:]
    assert ("lane 0", "a", 2) in special_problems(short, banks, history, lanes)
    assert any(problem[0] == "lane %d" % lanes
               for problem in special_problems(words, banks, history, lanes + 1))
    plain = [list(hist) for hist in history]
    for hist in plain:
        for record in range(16):
            if one_bit_nan(hist[17 + 2 * record] & 0xFFFFFFFF) == 22:
                hist[17 + 2 * record] = 0
    assert special_problems(words, banks, plain, lanes) == [("history", "b", 22)]


def lane_register_problems(words, lanes, package):
    """Problems of the lane_registers schedule, run alone.

    Every lane must load each of its four registers in every round and read
    it back far enough behind the write that the register, not the write
    bus, supplies the value. Each capture's restamp must hold the cycle in
    which some lane register write of the schedule is in its write stage.
    """
    problems = []
    times = issue_times(words)
    writes = {}
    register_writes = set()
    reads = []
    captures = []
    for time, word in zip(times, words):
        ops, _ = isa.decode_word(word)
        for lane, op in enumerate(ops[:lanes]):
            if op.empty:
                continue
            if op.flag == isa.FLAG_CAPTURE:
                captures.append(time)
            if op.dest == isa.DEST_LREG and op.flag != isa.FLAG_CAPTURE:
                writes.setdefault((lane, op.dsel & 3), []).append(time)
                register_writes.add(time + package["WRITE_STAGE"])
            for code in (op.xsel, op.ysel):
                if isa.SEL_LREG0 <= code < isa.SEL_LREG0 + 4:
                    reads.append((time, lane, code - isa.SEL_LREG0))
    for lane in range(lanes):
        for register in range(4):
            if len(writes.get((lane, register), [])) != make_cases.LANE_ROUNDS:
                problems.append("lane %d register %d written %d times"
                                % (lane, register, len(writes.get((lane, register), []))))
    register_distance = package["DEPENDENT_DISTANCE"] + 2
    for time, lane, register in reads:
        earlier = [write for write in writes.get((lane, register), []) if write < time]
        if not earlier or time - max(earlier) < register_distance:
            problems.append("lane %d register %d read at %d from the write bus" % (lane, register, time))
    restamp = package["WRITE_STAGE"] + package["RESTAMP_STAGE"]
    for time in captures:
        if time + restamp not in register_writes:
            problems.append("the restamp of the capture at %d holds no register write" % time)
    if len(captures) != make_cases.LANE_BRANCHES:
        problems.append("%d captures" % len(captures))
    return problems


def test_lane_registers_schedule():
    package = params.get()
    lanes = package["DEFAULT_LANES"]
    words, times = make_cases.lane_register_schedule(lanes, package)
    assert issue_times(words) == times
    assert lane_register_problems(words, lanes, package) == []
    session = session_of("lane_registers")
    assert all(result.solves == 2 for result in session.step_results)
    print("%d lane register entries, %d held writes a step"
          % (4 * 4 * lanes, make_cases.LANE_BRANCHES))

    # reads at the least distance, a missing round and a shifted capture are reported
    close = [(time - 5 if 11 <= time % make_cases.LANE_ROUND_CYCLES <= 17 else time, ops)
             for time, ops in zip(times, [isa.decode_word(word)[0] for word in words])]
    bad = {
        "close reads": make_cases.timed_words(sorted(close, key=lambda pair: pair[0])),
        "short": words[:-8],
        "shifted capture": make_cases.timed_words([(time + (1 if index == 8 else 0), isa.decode_word(word)[0])
                                                   for index, (time, word) in enumerate(zip(times, words))]),
    }
    for label, schedule in bad.items():
        assert lane_register_problems(schedule, lanes, package), "check passed a schedule with %s" % label
        print("lane register check catches a schedule with %s" % label)


def test_reads_while_running_avoid_written_words():
    program = make_cases.transformer_program()
    package = params.get()
    fixed = set(make_cases.unchanged_factor_words(program, package))
    for word in program.encoded():
        ops, _ = isa.decode_word(word)
        for op in ops:
            if not op.empty and not op.hist and op.flag != isa.FLAG_CAPTURE and op.dest == isa.DEST_BANK:
                assert (op.bank, op.word) not in fixed
    assert not any(word in (package["COND_WORD"], package["COND_WORD"] + 1) for _, word in fixed)
    assert make_cases.word_runs([1, 2, 3, 7, 8]) == [(1, 3), (7, 2)]


if __name__ == "__main__":
    from runner import run
    sys.exit(run(globals()))
