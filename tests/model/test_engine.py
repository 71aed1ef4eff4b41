"""Engine model tests: op rules, issue distances, curve search, steps and packets."""

import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import fp32, isa, packets, params  # noqa: E402
from model.engine import Engine, ScheduleError  # noqa: E402

f32 = fp32.bits
ONE, ZERO, TWO = isa.SEL_ONE, isa.SEL_ZERO, isa.SEL_TWO


def op(bank=0, word=0, half=0, hist=False, x=ONE, y=ZERO, bank_is_a=None, neg=0,
       dest=isa.DEST_NONE, dsel=0, flag=isa.FLAG_NONE):
    if bank_is_a is None:
        bank_is_a = 1 if (x, y) == (ONE, ZERO) else 0
    addr = isa.hist_addr(word, half) if hist else isa.fact_addr(word, half)
    return isa.Op(bank_is_a=bank_is_a, hist=int(hist), bank=bank, addr=addr, xsel=x, ysel=y,
                  neg=neg, dest=dest, dsel=dsel, flag=flag)


def bcast(entry):
    return isa.SEL_BCAST0 + entry


def capture(index, **fields):
    dest, dsel = isa.capture_fields(index)
    return op(dest=dest, dsel=dsel, flag=isa.FLAG_CAPTURE, **fields)


def engine_with(words, sat_mask=0x1, term_mask=0x3F, lin_mask=0, segments=0, lanes=None):
    """An engine whose slot 0 runs the given (distance, ops) words.

    Factor bank words 0 to 7 of each bank hold (word + 1, -(word + 1)) times
    (bank + 1); branch b's curve has breakpoints at 0 and 10 around segment
    3, with segment s conductance s + 1 and offset 100 s.
    """
    engine = Engine(lanes)
    for bank in range(4):
        for word in range(32):
            value = float((word + 1) * (bank + 1))
            engine.fact[bank][word] = f32(value) | f32(-value) << 32
    history = [0] * 64
    for word in range(64):
        history[word] = f32(float(word)) | f32(float(-word)) << 32
    for word in range(6, 9):
        history[word] = fp32.ONE | fp32.ONE << 32
    history[48] = 0
    engine.hist[0] = history
    for branch in range(8):
        for segment in range(8):
            lower = -1e30 if segment == 0 else 10.0 * (segment - 3) - 10.0
            upper = 1e30 if segment == 7 else 10.0 * (segment - 3)
            index = 8 * branch + segment
            engine.curve_bp[index] = f32(lower) | f32(upper) << 32
            engine.seg_cond[index] = f32(segment + 1.0) | f32(100.0 * segment) << 32
    encoded = []
    for distance, ops in words:
        ops = list(ops) + [isa.EMPTY] * (4 - len(ops))
        encoded.append(isa.encode_word(ops, distance))
    for address, word in enumerate(encoded):
        engine.sched[address] = word
    engine.slot_config[0] = sat_mask << 8 | lin_mask << 16 | term_mask << 32
    engine.segments[0] = [(segments >> (3 * branch)) & 7 for branch in range(8)]
    engine.control = 1
    return engine


def run_once(engine):
    return engine.run_schedule(0, engine.slot_masks(0))


def refused(words, text, **options):
    engine = engine_with(words, **options)
    try:
        run_once(engine)
    except ScheduleError as error:
        assert text in str(error), str(error)
        return
    raise AssertionError("schedule accepted; expected: %s" % text)


def x_value(engine, terminal):
    return fp32.value((engine.hist[0][9 + terminal // 2] >> (32 * (terminal % 2))) & 0xFFFFFFFF)


def test_accepts_and_computes():
    words = [
        (5, [op(1, 2, 0, dest=isa.DEST_BCAST, dsel=0),             # 6
             op(2, 1, 1, dest=isa.DEST_LREG, dsel=2)]),            # lane 1: -6
        (0, [op(0, 0, 0, x=bcast(0), y=TWO, dest=isa.DEST_NONE),
             capture(17, bank=3, word=0, x=isa.SEL_LREG0 + 2, y=bcast(0), bank_is_a=0)]),
    ]
    engine = engine_with(words)
    run_once(engine)
    # expect (-6 * 6) + 4 in lane 1
    assert x_value(engine, 1) == -32.0


def test_same_word_reads_the_old_value():
    words = [
        (5, [op(0, 0, 0, dest=isa.DEST_BCAST, dsel=3)]),                        # 1
        (5, [op(1, 0, 0, dest=isa.DEST_BCAST, dsel=3),                          # 2
             capture(16, bank=2, word=0, x=bcast(3), y=ONE, bank_is_a=0)]),     # 1 + 3
        (0, [capture(17, bank=0, word=0, x=bcast(3), y=ONE, bank_is_a=0)]),     # 2 + 1
    ]
    engine = engine_with(words)
    run_once(engine)
    assert x_value(engine, 0) == 4.0
    assert x_value(engine, 1) == 3.0


def test_bank_destinations_and_negation():
    words = [
        (5, [op(0, 1, 0, x=TWO, y=TWO, bank_is_a=0, neg=1, dest=isa.DEST_BANK_OTHER)]),  # -4 + 2 -> 0:1.1
        (5, [op(0, 1, 1, x=ONE, y=ONE, bank_is_a=0, dest=isa.DEST_BANK_BCAST, dsel=5)]),  # -2 + 1
        (0, [capture(16, bank=1, word=0, x=bcast(5), y=ZERO, bank_is_a=1)]),             # 2 * -1 + 0
    ]
    engine = engine_with(words)
    run_once(engine)
    assert fp32.value(engine.fact[0][1] >> 32) == -1.0
    assert x_value(engine, 0) == -2.0


def test_rule_refusals():
    load = op(0, 0, 0, dest=isa.DEST_BCAST, dsel=0)
    refused([(0, [load, op(0, 1, 0, dest=isa.DEST_BCAST, dsel=1)])], "one factor bank")
    refused([(0, [op(hist=True, word=1, dest=isa.DEST_BCAST, dsel=0),
                  op(hist=True, word=2, dest=isa.DEST_BCAST, dsel=1)])], "history bank")
    refused([(0, [load, op(1, 0, 0, dest=isa.DEST_BCAST, dsel=0)])], "broadcast entry")
    refused([(0, [op(0, 0, 0, flag=isa.FLAG_PIVOT0), op(1, 0, 0, flag=isa.FLAG_PIVOT1)])], "flagged")
    refused([(0, [op(0, 0, 0, dest=6)])], "reserved dest")
    refused([(0, [op(0, 0, 0, dest=7)])], "reserved dest")
    refused([(0, [op(hist=True, word=3, dest=isa.DEST_BANK)])], "bank write from a history read")
    refused([(0, [op(0, 0, 0, x=20, y=ZERO, bank_is_a=0, dest=isa.DEST_BCAST)])], "operand select")
    refused([(0, [op(0, 0, 0, x=29, y=ZERO, bank_is_a=0, dest=isa.DEST_BCAST)])], "operand select")
    refused([(0, [capture(22, bank=0, word=0)])], "capture index")
    refused([(0, [isa.Op(bank_is_a=1, addr=0x40, xsel=ONE, ysel=ZERO, dest=isa.DEST_BCAST)])], "bit 6")
    refused([(1, [load]), (0, [op(1, 0, 0, dest=isa.DEST_BCAST, dsel=1)])], "issue distance 1")
    refused([(0, [op(1, 0, 0, x=bcast(7), y=ONE, bank_is_a=0, dest=isa.DEST_BCAST)])], "before this solve")


def test_distance_refusals():
    load = op(0, 0, 0, dest=isa.DEST_BCAST, dsel=0)
    use = op(1, 0, 0, x=bcast(0), y=ONE, bank_is_a=0, dest=isa.DEST_BCAST, dsel=1)
    refused([(4, [load]), (0, [use])], "4 cycles after")
    engine = engine_with([(5, [load]), (0, [use])])
    run_once(engine)
    lane = op(0, 0, 0, dest=isa.DEST_LREG, dsel=1)
    refused([(2, [lane]), (2, []), (0, [op(1, 0, 0, x=isa.SEL_LREG0 + 1, y=ONE, bank_is_a=0,
                                           dest=isa.DEST_BCAST)])], "4 cycles after")
    write = op(2, 3, 0, x=TWO, y=TWO, bank_is_a=0, dest=isa.DEST_BANK)
    read = op(2, 3, 0, dest=isa.DEST_BCAST, dsel=2)
    refused([(3, [write]), (0, [read])], "3 cycles after")
    engine = engine_with([(5, [write]), (0, [read])])
    run_once(engine)
    assert fp32.value(engine.bcast[0][2]) == 16.0


def test_reciprocal_distances():
    pivot = op(1, 1, 0, flag=isa.FLAG_PIVOT1)                                # 1/4
    user = op(0, 0, 0, x=isa.SEL_RECIP1, y=ONE, bank_is_a=0, dest=isa.DEST_BCAST, dsel=4)
    refused([(12, [pivot]), (0, [user])], "12 cycles after its pivot")
    refused([(0, [user])], "before this solve wrote it")
    engine = engine_with([(13, [pivot]), (0, [user])])
    run_once(engine)
    assert fp32.value(engine.bcast[0][4]) == 1.25
    # a second pivot into the same buffer in flight makes the read undefined
    refused([(7, [pivot]), (6, [op(2, 1, 0, flag=isa.FLAG_PIVOT1)]), (0, [user])], "after its pivot")


def test_lane_count():
    """ID gives the lane count, and a live op in a word position without a lane is refused."""
    lanes = params.get()["DEFAULT_LANES"]
    assert Engine().read_register(packets.REG_ID) & 0xFF == lanes
    assert Engine(4).read_register(packets.REG_ID) & 0xFF == 4
    full = [(0, [op(bank, 0, 0, dest=isa.DEST_BCAST, dsel=bank) for bank in range(4)])]
    refused(full, "without a lane at 3 lanes", lanes=3)
    engine = engine_with(full, lanes=4)
    run_once(engine)
    assert fp32.value(engine.bcast[0][3]) == 4.0
    print("%d lanes by default; a fourth op is refused at 3 lanes and run at 4" % lanes)


def test_conductance_word_rules():
    flux = capture(0, hist=True, word=16, half=1, x=bcast(0), y=ONE, bank_is_a=0)
    load = op(0, 2, 0, dest=isa.DEST_BCAST, dsel=0)
    conductance = op(0, 28, 0, dest=isa.DEST_BCAST, dsel=1)
    refused([(5, [load]), (2, [flux]), (0, [conductance])], "after the first flux capture")
    refused([(5, [load]), (0, [flux, conductance.with_fields(bank=0)])], "after the first flux capture")
    refused([(0, [op(0, 28, 1, x=TWO, y=ONE, bank_is_a=0, dest=isa.DEST_BANK)])], "writes a conductance word")
    # a branch outside the mask owns no conductance word
    run_once(engine_with([(5, [load]), (2, [flux]), (0, [op(1, 28, 0, dest=isa.DEST_BCAST, dsel=1)])]))
    # the flux term's history word cannot be read back in the same solve
    refused([(5, [load]), (5, [flux]), (0, [op(hist=True, word=17, dest=isa.DEST_BCAST, dsel=2)])],
            "after a capture wrote it")


def flux_schedule(branch, value_word, value_bank=0):
    """Load a factor word and capture it as the flux of a branch (flux term 0)."""
    return [(5, [op(value_bank, value_word, 0, dest=isa.DEST_BCAST, dsel=0)]),
            (0, [capture(branch, hist=True, word=48, half=0, x=bcast(0), y=ONE, bank_is_a=0)])]


def test_curve_search():
    cases = [
        (3, 0, 1.0, 4),     # 1 >= upper 0: up
        (3, 0, 0.0, 4),     # at upper: up
        (4, 0, 5.0, 4),     # inside [0, 10)
        (4, 0, -1.0, 3),    # below lower 0: down
        (0, 0, -5e31, 0),   # never below 0
        (7, 0, 5e31, 7),    # never above 7
    ]
    for start, branch, flux, expected in cases:
        engine = engine_with(flux_schedule(branch, 0), segments=start << (3 * branch))
        engine.fact[0][0] = f32(flux)
        trace = run_once(engine)
        assert engine.segments[0][branch] == expected, (start, flux)
        assert bool(trace.moves) == (start != expected)
    # NaN moves nothing
    engine = engine_with(flux_schedule(0, 0), segments=3)
    engine.fact[0][0] = fp32.QNAN
    assert not run_once(engine).moves
    assert engine.flags & 1 == 1
    # the rewrite goes to bank b mod 4, slot word 28 + b / 4
    engine = engine_with(flux_schedule(5, 0), sat_mask=0x20, segments=3 << 15)
    engine.fact[0][0] = f32(25.0)
    run_once(engine)
    assert engine.segments[0][5] == 4
    assert engine.fact[1][29] == engine.seg_cond[8 * 5 + 4]
    assert engine.holds == 1


def step_engine(solves_needed):
    """A slot whose flux starts solves_needed - 1 segments above its segment."""
    engine = engine_with(flux_schedule(0, 0), segments=0)
    engine.fact[0][0] = f32(10.0 * (solves_needed - 1) - 35.0)
    return engine


def test_re_solve_rule():
    for needed, solves, converged in ((1, 1, True), (2, 2, True), (4, 4, True), (5, 4, False), (7, 4, False)):
        engine = step_engine(needed)
        engine.voltage_waiting[0] = True
        engine.strobe_pending[0] = True
        result = engine.try_start(0)
        assert (result.solves, result.converged) == (solves, converged), needed
        assert engine.nonconv[0] == (0 if converged else 1)
        assert engine.solves == solves
        assert engine.holds == min(needed - 1, 4)


def test_history_update_and_norton():
    words = [(5, [op(0, 0, 0, dest=isa.DEST_BCAST, dsel=0)]),
             (2, [capture(0, hist=True, word=16, half=1, x=bcast(0), y=ONE, bank_is_a=0)]),
             (2, [capture(2, bank=1, word=0, x=bcast(0), y=ZERO, bank_is_a=1)]),
             (0, [capture(16 + 4, bank=2, word=0, x=bcast(0), y=ONE, bank_is_a=0)])]
    engine = engine_with(words, sat_mask=0x1, lin_mask=0x5, term_mask=0x31, segments=3)
    history = engine.hist[0]
    history[16] = f32(0.5) | f32(-3.0) << 32        # record 0: saturable, flux term -3
    history[20] = f32(0.25) | f32(2.0) << 32        # record 2: G 0.25, J 2
    history[7] = f32(2.0) | f32(-1.5) << 32         # g(2) = 2, g(3) = -1.5
    history[8] = f32(0.5) | f32(4.0) << 32          # g(4) = 0.5, g(5) = 4
    engine.voltage_waiting[0] = True
    engine.strobe_pending[0] = True
    engine.voltage_tag[0] = 0x1234
    result = engine.try_start(0)

    def half(word, which):
        return fp32.value((history[word] >> (32 * which)) & 0xFFFFFFFF)

    flux = -3.0 + 1.0
    assert half(17, 0) == flux
    assert half(16, 1) == 2 * flux + 3.0
    # check record 2 (v = 2, i = 0.25 v + 2, J = 0.25 v + i)
    assert half(21, 1) == 2.5 and half(20, 1) == 3.0
    # record 0 is saturable although the linear mask names it, so its high half keeps its value
    assert half(17, 1) == -17.0
    # terminal 4 captured 1 + 3; terminal 5 keeps -11 from before the step
    assert half(12 + 2, 0) == -2.0
    assert half(12 + 2, 1) == -(4.0 * -11.0)
    assert half(12, 0) == -(1.0 * 9.0)
    assert history[12] >> 32 == fp32.POS_ZERO and history[13] == 0
    header = result.norton.header
    assert (header.type, header.slot, header.length, header.tag) == (packets.NORTON, 0, 6, 0x1234)
    assert result.norton.payload[4] == f32(0.5) | f32(-2.0) << 32
    assert result.norton.payload[3] == f32(-1.5) | fp32.POS_ZERO << 32


def test_status_reads():
    engine = Engine()
    engine.load(packets.hist_address(1, 60), [1, 2, 3, 4])
    reply = engine.receive(packets.status_read(packets.hist_address(1, 60), 4, 7))[0]
    assert (reply.header.code, reply.header.length, reply.payload) == (0, 4, [1, 2, 3, 4])
    assert engine.receive(packets.status_read(packets.hist_address(1, 61), 4, 7))[0].header.code == 1
    assert engine.receive(packets.status_read(0, 0, 7))[0].header.code == 2
    reply = engine.receive(packets.status_read(0x50000, 16, 7))[0]
    assert (reply.header.code, reply.header.count, reply.header.length) == (2, 16, 0)
    assert engine.receive(packets.status_read(0x100, 1))[0].header.code == 1
    assert engine.receive(packets.status_read(0x08, 1))[0].payload == [0]
    identity = engine.receive(packets.status_read(0, 1))[0].payload[0]
    assert identity == 0x58464D45_00010400 | params.get()["DEFAULT_LANES"]
    # a STATUS_READ with a payload is a bad packet with no reply
    bad = packets.Packet(packets.Header(packets.STATUS_READ, length=1, count=1), [0])
    assert engine.receive(bad) == [] and engine.err_bad == 1


def test_config_writes_and_counters():
    engine = Engine()
    engine.receive(packets.config_write(packets.REG_SEGMENTS + 1, [0xFFFFFFFFFF]))
    assert engine.read_register(packets.REG_SEGMENTS + 1) == 0xFFFFFF
    engine.receive(packets.config_write(0x08, [1, 2]))
    assert engine.err_dropped == 2
    engine.receive(packets.config_write(packets.REG_ID, [5]))
    assert engine.err_dropped == 2 and engine.read_register(packets.REG_ID) >> 32 == 0x58464D45
    engine.busy[2] = True
    engine.receive(packets.config_write(packets.hist_address(0, 0), [9]))
    engine.receive(packets.config_write(packets.REG_SEGMENTS + 2, [1]))
    engine.receive(packets.config_write(packets.REG_SEGMENTS + 0, [1]))
    assert engine.err_dropped == 4
    assert engine.hist[0][0] is None and engine.segments[0][0] == 1
    # schedule words are written by their odd half
    engine.busy[2] = False
    engine.receive(packets.config_write(packets.SCHED_BASE + 10, [0x1111, 0x2222]))
    assert engine.sched[5] == 0x2222 << 64 | 0x1111
    # FLAGS clear by writing ones
    engine.flags = 0xF
    engine.receive(packets.config_write(packets.REG_FLAGS, [0x5]))
    assert engine.flags == 0xA


def test_step_control():
    engine = engine_with(flux_schedule(0, 0), segments=3)
    engine.control = 0x1
    volts = [f32(float(k)) for k in range(6)]

    # strobe first, so that the packet is late
    engine.strobe()
    assert engine.strobe_pending[0] and not engine.take_started()
    engine.receive(packets.voltage(0, 11, volts))
    started = engine.take_started()
    assert len(started) == 1 and started[0].tag == 11 and engine.late[0] == 1
    assert engine.active_set[0] == 1 and engine.hist[0][3] == volts[0] | volts[1] << 32

    # VOLTAGE while the slot runs goes to the other set, for the next start
    engine.receive(packets.voltage(0, 12, [f32(-1.0)] * 6))
    assert engine.hist[0][0] == f32(-1.0) | f32(-1.0) << 32 and engine.voltage_waiting[0]
    engine.strobe()
    engine.strobe()
    assert engine.missed[0] == 1 and not engine.take_started()
    engine.finish(0)
    assert engine.take_started()[0].tag == 12 and engine.active_set[0] == 0
    engine.finish(0)

    # a second VOLTAGE before the first is used overruns it
    engine.receive(packets.voltage(0, 13, volts))
    engine.receive(packets.voltage(0, 14, volts))
    assert engine.err_overrun == 1
    engine.strobe()
    assert engine.take_started()[0].tag == 14
    engine.finish(0)

    # a disabled slot ignores strobes, and its VOLTAGE waits
    engine.control = 0
    engine.receive(packets.voltage(0, 15, volts))
    engine.strobe()
    assert not engine.strobe_pending[0] and engine.voltage_waiting[0]
    engine.receive(packets.config_write(packets.REG_CONTROL, [1]))
    engine.strobe()
    assert engine.take_started()[0].tag == 15
    assert engine.steps[0] == 4 and engine.late[0] == 1


def test_bad_packets():
    engine = Engine()
    for header in (packets.Header(0), packets.Header(15, length=2), packets.Header(packets.NORTON, length=6),
                   packets.Header(packets.STATUS, length=1), packets.Header(packets.VOLTAGE, length=2),
                   packets.Header(packets.VOLTAGE, length=4)):
        assert engine.receive(packets.Packet(header, [0] * header.length)) == []
    assert engine.err_bad == 6 and not engine.voltage_waiting[0]


def test_missing_parameter_fails():
    source = open(params.PACKAGE).read()
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "pkg.sv")
        with open(path, "w") as handle:
            handle.write(source.replace("localparam int RECIP_DISTANCE = 13;", ""))
        try:
            params.load(path)
        except params.ParameterError as error:
            assert "RECIP_DISTANCE" in str(error)
        else:
            raise AssertionError("a package without RECIP_DISTANCE was accepted")
        try:
            params.load(os.path.join(folder, "missing.sv"))
        except params.ParameterError:
            pass
        else:
            raise AssertionError("a missing package was accepted")
    assert params.load()["RECIP_DISTANCE"] == 13


if __name__ == "__main__":
    from runner import run
    sys.exit(run(globals()))
