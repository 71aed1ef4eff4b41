"""Functional model of the transformer engine."""

from dataclasses import dataclass, field

from . import fp32, isa, packets, params as params_module

ID_MAGIC = 0x58464D45
ID_VERSION = 1


class ScheduleError(Exception):
    pass


@dataclass
class SolveTrace:
    words: list = field(default_factory=list)     # (address, distance)
    moves: list = field(default_factory=list)     # (branch, old, new)
    restamps: list = field(default_factory=list)  # position in words of each capture that moved


@dataclass
class StepResult:
    slot: int
    tag: int
    solves: int
    converged: bool
    holds: int
    traces: list
    norton: packets.Packet
    history_ops: int
    history_items: int = 0    # saturable and linear records and terminals that the history unit visits


class Engine:
    """The engine's memories, registers, counters and slots.

    A step runs as a whole when it starts. A running step reads nothing that
    another slot or the host can change, because memory writes are dropped,
    SLOT_CONFIG is latched and a VOLTAGE packet writes the other set, so
    running it at once gives the hardware's NORTON packet. The caller marks
    slots busy and idle from its own timing estimate.

    Schedules run in a strict mode, in which a broken rule of the op format,
    a short issue distance or a read of an undefined value raises
    ScheduleError. A schedule that would depend on timing is refused rather
    than guessed at.

    The model decides these points, which the interface specification leaves
    open:

    - An empty op (dest 0, flag 0) reads nothing, computes nothing and counts
      for no rule of its word.
    - A read 1 to 4 cycles after its producer (1 to 12 after a pivot, for a
      reciprocal) is undefined. A read in the producer's own word gets the
      old value.
    - Lane registers, broadcast entries and reciprocals keep their values,
      but a schedule may read only what the same solve wrote.
    - A late packet is counted when a VOLTAGE packet arrives for a slot whose
      strobe is pending and which had no VOLTAGE packet waiting.
    - A CONFIG_WRITE word to an address outside the map, or to a register
      address without a register, counts as a dropped write (ERRORS bits
      31:16). A write to a read-only register is ignored and not counted.
    - A STATUS_READ checks its count before its addresses, so a bad count
      gives code 2 whatever the address.
    - An odd schedule address writes its word with the last flit written to
      any even schedule address.
    - The curve search tests "below lower" before "at or above upper".
    - With fewer lanes than ops in a word, the RTL ignores the ops that have
      no lane. The model refuses a word with a live op there, because such a
      schedule was compiled for more lanes.
    """

    def __init__(self, lanes=None, params=None):
        self.params = params or params_module.get()
        self.lanes = lanes or self.params["DEFAULT_LANES"]
        self.contexts = self.params["CONTEXTS"]
        self.curve_bp = [None] * 256
        self.seg_cond = [None] * 256
        self.hist = [[None] * 64 for _ in range(self.contexts)]
        self.fact = [[None] * 128 for _ in range(4)]
        self.sched = [None] * 256
        self.sched_even = None
        self.reset_core()

    # reset

    def reset_core(self):
        contexts = self.contexts
        self.control = 0
        self.flags = 0
        self.err_bad = 0
        self.err_dropped = 0
        self.err_framing = 0
        self.err_overrun = 0
        self.busy_cycles = 0
        self.solves = 0
        self.holds = 0
        self.slot_config = [0] * contexts
        self.steps = [0] * contexts
        self.nonconv = [0] * contexts
        self.late = [0] * contexts
        self.missed = [0] * contexts
        self.segments = [[0] * 8 for _ in range(contexts)]
        self.busy = [False] * contexts
        self.voltage_waiting = [False] * contexts
        self.voltage_tag = [0] * contexts
        self.strobe_pending = [False] * contexts
        self.active_set = [0] * contexts
        self.bcast = [[None] * 16 for _ in range(contexts)]
        self.lreg = [[[None] * 4 for _ in range(self.lanes)] for _ in range(contexts)]
        self.recip = [[None, None] for _ in range(contexts)]
        self.started = []

    # half-word helpers

    @staticmethod
    def _half(word, half):
        if word is None:
            return None
        return (word >> (32 * half)) & 0xFFFFFFFF

    @staticmethod
    def _set_half(word, half, value):
        word = word or 0
        mask = 0xFFFFFFFF << (32 * half)
        return (word & ~mask) | (value << (32 * half))

    # registers

    def enabled(self, slot):
        return (self.control >> slot) & 1 == 1

    def any_busy(self):
        return any(self.busy)

    def read_register(self, address):
        contexts = self.contexts
        if address == packets.REG_ID:
            return ID_MAGIC << 32 | ID_VERSION << 16 | contexts << 8 | self.lanes
        if address == packets.REG_CONTROL:
            return self.control
        if address == packets.REG_STATE:
            state = 0
            for slot in range(contexts):
                state |= int(self.busy[slot]) << slot
                state |= int(self.voltage_waiting[slot]) << (4 + slot)
                state |= int(self.strobe_pending[slot]) << (8 + slot)
                state |= self.active_set[slot] << (12 + slot)
            return state
        if address == packets.REG_FLAGS:
            return self.flags
        if address == packets.REG_ERRORS:
            return (self.err_bad & 0xFFFF
                    | (self.err_dropped & 0xFFFF) << 16
                    | (self.err_framing & 0xFFFF) << 32
                    | (self.err_overrun & 0xFFFF) << 48)
        if address == packets.REG_BUSY_CYCLES:
            return self.busy_cycles & ((1 << 48) - 1)
        if address == packets.REG_SOLVES:
            return self.solves & 0xFFFFFFFF
        if address == packets.REG_HOLDS:
            return self.holds & 0xFFFFFFFF
        if packets.REG_SLOT_CONFIG <= address < packets.REG_SLOT_CONFIG + contexts:
            return self.slot_config[address - packets.REG_SLOT_CONFIG]
        if packets.REG_SLOT_STATUS <= address < packets.REG_SLOT_STATUS + contexts:
            slot = address - packets.REG_SLOT_STATUS
            return (self.steps[slot] & 0xFFFF
                    | (self.nonconv[slot] & 0xFFFF) << 16
                    | (self.late[slot] & 0xFFFF) << 32
                    | (self.missed[slot] & 0xFFFF) << 48)
        if packets.REG_SEGMENTS <= address < packets.REG_SEGMENTS + contexts:
            slot = address - packets.REG_SEGMENTS
            return sum(segment << (3 * branch)
                       for branch, segment in enumerate(self.segments[slot]))
        return 0

    def register_exists(self, address):
        contexts = self.contexts
        return (address <= packets.REG_HOLDS
                or packets.REG_SLOT_CONFIG <= address < packets.REG_SLOT_CONFIG + contexts
                or packets.REG_SLOT_STATUS <= address < packets.REG_SLOT_STATUS + contexts
                or packets.REG_SEGMENTS <= address < packets.REG_SEGMENTS + contexts)

    def write_register(self, address, value):
        contexts = self.contexts
        if not self.register_exists(address):
            self.err_dropped += 1
            return
        if address == packets.REG_CONTROL:
            self.control = value & 0xF
            for slot in range(contexts):
                self.try_start(slot)
        elif address == packets.REG_FLAGS:
            self.flags &= ~value & 0xF
        elif packets.REG_SLOT_CONFIG <= address < packets.REG_SLOT_CONFIG + contexts:
            self.slot_config[address - packets.REG_SLOT_CONFIG] = value & ((1 << 38) - 1)
        elif packets.REG_SEGMENTS <= address < packets.REG_SEGMENTS + contexts:
            slot = address - packets.REG_SEGMENTS
            if self.busy[slot]:
                self.err_dropped += 1
            else:
                self.segments[slot] = [(value >> (3 * branch)) & 7 for branch in range(8)]

    # memories

    def read_memory(self, target, index, offset):
        if target == "curve_bp":
            return self.curve_bp[offset]
        if target == "seg_cond":
            return self.seg_cond[offset]
        if target == "hist":
            return self.hist[index][offset]
        if target == "fact":
            return self.fact[index][offset]
        if target == "sched":
            word = self.sched[offset >> 1]
            if word is None:
                return None
            return (word >> (64 * (offset & 1))) & ((1 << 64) - 1)
        raise ValueError(target)

    def write_memory(self, target, index, offset, value):
        if target == "curve_bp":
            self.curve_bp[offset] = value
        elif target == "seg_cond":
            self.seg_cond[offset] = value
        elif target == "hist":
            self.hist[index][offset] = value
        elif target == "fact":
            self.fact[index][offset] = value
        elif target == "sched":
            if offset & 1 == 0:
                self.sched_even = value
            elif self.sched_even is None:
                raise ValueError("schedule word %d written without an even half" % (offset >> 1))
            else:
                self.sched[offset >> 1] = (value << 64) | self.sched_even
        else:
            raise ValueError(target)

    def load(self, address, words):
        """Write words from address as the host would, without packets."""
        for position, value in enumerate(words):
            decoded = packets.decode_address(address + position)
            if decoded is None:
                raise ValueError("address 0x%08x outside the map" % (address + position))
            target, index, offset = decoded
            if target == "reg":
                self.write_register(offset, value)
            else:
                self.write_memory(target, index, offset, value)

    # packets

    def receive(self, packet):
        """Decode one received packet; return the reply packets."""
        header = packet.header
        if header.type == packets.VOLTAGE and header.length == 3:
            self._voltage(header.slot, header.tag, packet.payload)
            return []
        if header.type == packets.CONFIG_WRITE:
            self._config_write(header.address, packet.payload[:header.length])
            return []
        if header.type == packets.STATUS_READ and header.length == 0:
            return [self._status_read(header)]
        self.err_bad += 1
        return []

    def _voltage(self, slot, tag, payload):
        target_set = 1 - self.active_set[slot]
        base = 3 * target_set
        for word in range(3):
            self.hist[slot][base + word] = payload[word]
        if self.voltage_waiting[slot]:
            self.err_overrun += 1
        elif self.strobe_pending[slot]:
            self.late[slot] += 1
        self.voltage_waiting[slot] = True
        self.voltage_tag[slot] = tag
        self.try_start(slot)

    def _config_write(self, address, words):
        for position, value in enumerate(words):
            decoded = packets.decode_address((address + position) & 0xFFFFFFFF)
            if decoded is None:
                self.err_dropped += 1
                continue
            target, index, offset = decoded
            if target == "reg":
                self.write_register(offset, value)
            elif self.any_busy():
                self.err_dropped += 1
            else:
                self.write_memory(target, index, offset, value)

    def _status_read(self, header):
        count = header.count
        if count == 0 or count > packets.MAX_PAYLOAD:
            return packets.status(header.address, count, header.tag, packets.CODE_BAD_COUNT)
        decoded = [packets.decode_address((header.address + i) & 0xFFFFFFFF)
                   for i in range(count)]
        if any(entry is None for entry in decoded):
            return packets.status(header.address, count, header.tag, packets.CODE_BAD_ADDRESS)
        words = []
        for position, (target, index, offset) in enumerate(decoded):
            if target == "reg":
                words.append(self.read_register(offset))
                continue
            value = self.read_memory(target, index, offset)
            if value is None:
                raise ValueError("STATUS_READ of unwritten word 0x%08x" % (header.address + position))
            words.append(value)
        return packets.status(header.address, count, header.tag, packets.CODE_OK, words)

    # step control

    def strobe(self):
        """One rising edge of step_strobe."""
        for slot in range(self.contexts):
            if not self.enabled(slot):
                continue
            if self.strobe_pending[slot]:
                self.missed[slot] += 1
            else:
                self.strobe_pending[slot] = True
        for slot in range(self.contexts):
            self.try_start(slot)

    def can_start(self, slot):
        return (self.enabled(slot) and not self.busy[slot]
                and self.voltage_waiting[slot] and self.strobe_pending[slot])

    def try_start(self, slot):
        """Start and run a step if the slot may; the slot stays busy until finish()."""
        if not self.can_start(slot):
            return None
        self.strobe_pending[slot] = False
        self.voltage_waiting[slot] = False
        self.active_set[slot] ^= 1
        self.busy[slot] = True
        result = self.run_step(slot, self.voltage_tag[slot])
        self.started.append(result)
        return result

    def finish(self, slot):
        self.busy[slot] = False
        return self.try_start(slot)

    def take_started(self):
        results = self.started
        self.started = []
        return results

    # step

    def slot_masks(self, slot):
        config = self.slot_config[slot]
        return {"base": config & 0xFF,
                "sat": (config >> 8) & 0xFF,
                "lin": (config >> 16) & 0xFFFF,
                "term": (config >> 32) & 0x3F}

    def run_step(self, slot, tag):
        masks = self.slot_masks(slot)
        max_solves = self.params["MAX_SOLVES"]
        traces = []
        holds_before = self.holds
        converged = True
        for solve in range(max_solves):
            trace = self.run_schedule(slot, masks)
            traces.append(trace)
            if not trace.moves:
                break
            if solve == max_solves - 1:
                converged = False
        self.solves += len(traces)
        self.steps[slot] += 1
        if not converged:
            self.nonconv[slot] += 1
        history_ops = self.history_update(slot, masks)
        norton = self.norton_packet(slot, tag)
        saturable = masks["sat"]
        linear = masks["lin"] & ~saturable
        items = bin(saturable).count("1") + bin(linear).count("1") + self.params["TERMINALS"]
        return StepResult(slot, tag, len(traces), converged, self.holds - holds_before,
                          traces, norton, history_ops, items)

    def norton_packet(self, slot, tag):
        conductances = []
        currents = []
        bank = self.hist[slot]
        for terminal in range(6):
            conductances.append(self._half(bank[6 + terminal // 2], terminal % 2))
            currents.append(self._half(bank[12 + terminal // 2], terminal % 2))
        if any(value is None for value in conductances + currents):
            raise ScheduleError("NORTON packet of slot %d reads an unwritten history word" % slot)
        return packets.norton(slot, tag, conductances, currents)

    def _fma(self, a, b, c, neg_product=False, neg_addend=False):
        result, nan, inf = fp32.fma(a, b, c, neg_product, neg_addend)
        if nan:
            self.flags |= 1
        if inf:
            self.flags |= 2
        return result

    def history_update(self, slot, masks):
        bank = self.hist[slot]
        ops = 0

        def get(word, half):
            value = self._half(bank[word], half)
            if value is None:
                raise ScheduleError("history update of slot %d reads unwritten word %d" % (slot, word))
            return value

        def put(word, half, value):
            bank[word] = self._set_half(bank[word], half, value)

        # flux terms
        for record in range(8):
            if (masks["sat"] >> record) & 1:
                flux = get(17 + 2 * record, 0)
                term = get(16 + 2 * record, 1)
                put(16 + 2 * record, 1, self._fma(fp32.TWO, flux, term, neg_addend=True))
                ops += 1

        # linear branch currents and sources
        for record in range(16):
            if (masks["lin"] >> record) & 1 and not (record < 8 and (masks["sat"] >> record) & 1):
                conductance = get(16 + 2 * record, 0)
                source = get(16 + 2 * record, 1)
                voltage = get(17 + 2 * record, 0)
                current = self._fma(conductance, voltage, source)
                put(17 + 2 * record, 1, current)
                put(16 + 2 * record, 1, self._fma(conductance, voltage, current))
                ops += 2

        # Norton sources
        for terminal in range(6):
            word = 12 + terminal // 2
            if (masks["term"] >> terminal) & 1:
                conductance = get(6 + terminal // 2, terminal % 2)
                node = get(9 + terminal // 2, terminal % 2)
                put(word, terminal % 2, self._fma(conductance, node, fp32.POS_ZERO, neg_product=True))
                ops += 1
            else:
                put(word, terminal % 2, fp32.POS_ZERO)
        return ops

    # schedule execution

    def run_schedule(self, slot, masks):
        return _ScheduleRun(self, slot, masks).run()

    def curve_search(self, slot, branch, flux):
        """Compare a captured flux; return (old, new) segment or None."""
        segment = self.segments[slot][branch]
        word = self.curve_bp[64 * slot + 8 * branch + segment]
        if word is None:
            raise ScheduleError("curve breakpoints of slot %d branch %d segment %d unwritten"
                                % (slot, branch, segment))
        lower = word & 0xFFFFFFFF
        upper = word >> 32
        new = segment
        if fp32.compare_less(flux, lower):
            new = max(segment - 1, 0)
        elif fp32.compare_greater_equal(flux, upper):
            new = min(segment + 1, 7)
        if new == segment:
            return None
        conductance = self.seg_cond[64 * slot + 8 * branch + new]
        if conductance is None:
            raise ScheduleError("segment conductance of slot %d branch %d segment %d unwritten"
                                % (slot, branch, new))
        self.segments[slot][branch] = new
        physical = self.params["SLOT_WORDS"] * slot + self.params["COND_WORD"] + branch // 4
        self.fact[branch % 4][physical] = conductance
        self.holds += 1
        return segment, new


class _ScheduleRun:
    """One pass of a slot's schedule, word by word, in strict mode."""

    def __init__(self, engine, slot, masks):
        self.engine = engine
        self.slot = slot
        self.masks = masks
        self.params = engine.params
        self.dependent = self.params["DEPENDENT_DISTANCE"]
        self.recip_distance = self.params["RECIP_DISTANCE"]
        self.min_distance = self.params["MIN_DISTANCE"]
        self.slot_words = self.params["SLOT_WORDS"]
        self.cond_word = self.params["COND_WORD"]
        self.writes = {}
        self.recip_writes = {0: [], 1: []}
        self.captured = set()
        self.trace = SolveTrace()
        self.time = 0
        self.flux_seen = False

    def fail(self, address, message):
        raise ScheduleError("slot %d, schedule word %d: %s" % (self.slot, address, message))

    def check_visible(self, address, key):
        for written in self.writes.get(key, ()):
            if self.time - self.dependent < written < self.time:
                self.fail(address, "reads %s %d cycles after its producer" % (key, self.time - written))

    def run(self):
        engine = self.engine
        address = self.masks["base"]
        for _ in range(256):
            word = engine.sched[address]
            if word is None:
                self.fail(address, "unwritten schedule word")
            ops, distance = isa.decode_word(word)
            self.trace.words.append((address, distance))
            self.execute(address, ops)
            if distance == 0:
                return self.trace
            if distance < self.min_distance:
                self.fail(address, "issue distance %d" % distance)
            self.time += distance
            if address == 255:
                self.fail(address, "schedule runs past the end of the memory")
            address += 1
        self.fail(address, "schedule does not end")

    def is_conductance_word(self, bank, word):
        branch = 4 * (word - self.cond_word) + bank
        if word not in (self.cond_word, self.cond_word + 1):
            return None
        if (self.masks["sat"] >> branch) & 1:
            return branch
        return None

    def check_word_rules(self, address, ops):
        if any(not op.empty for op in ops[self.engine.lanes:]):
            self.fail(address, "live op without a lane at %d lanes" % self.engine.lanes)
        live = [op for op in ops if not op.empty]
        banks = [op.bank for op in live if not op.hist]
        if len(banks) != len(set(banks)):
            self.fail(address, "two ops read one factor bank")
        if sum(op.hist for op in live) > 1:
            self.fail(address, "two ops read the history bank")
        broadcasts = [op.dsel for op in live
                      if op.flag != isa.FLAG_CAPTURE and op.dest in (isa.DEST_BCAST, isa.DEST_BANK_BCAST)]
        if len(broadcasts) != len(set(broadcasts)):
            self.fail(address, "two ops write one broadcast entry")
        if sum(1 for op in live if op.flag != isa.FLAG_NONE) > 1:
            self.fail(address, "two flagged ops")
        for op in live:
            if op.flag == isa.FLAG_CAPTURE:
                index = isa.capture_index(op)
                if index >= 16 + 6:
                    self.fail(address, "capture index %d" % index)
                if index < 8 and (self.masks["sat"] >> index) & 1:
                    self.flux_seen = True
                continue
            if op.dest > isa.DEST_BANK_BCAST:
                self.fail(address, "reserved dest %d" % op.dest)
            if op.hist and op.dest in (isa.DEST_BANK, isa.DEST_BANK_OTHER, isa.DEST_BANK_BCAST):
                self.fail(address, "bank write from a history read")
        for op in live:
            for code in (op.xsel, op.ysel):
                if code not in range(0, 20) and code not in (24, 25, 26, 27, 28):
                    self.fail(address, "operand select %d" % code)
            if not op.hist and op.addr & 0x40:
                self.fail(address, "factor bank address with bit 6 set")

    def read_bank(self, address, op):
        engine = self.engine
        if op.hist:
            word = op.word
            if word < 3:
                word += 3 * engine.active_set[self.slot]
            key = ("hist", word, op.half)
            if key in self.captured:
                self.fail(address, "reads history word %d after a capture wrote it" % word)
            value = engine._half(engine.hist[self.slot][word], op.half)
            if value is None:
                self.fail(address, "reads unwritten history word %d" % word)
            return value
        word = op.word
        if self.is_conductance_word(op.bank, word) is not None and self.flux_seen:
            self.fail(address, "reads a conductance word after the first flux capture")
        physical = self.slot_words * self.slot + word
        key = ("fact", op.bank, physical, op.half)
        self.check_visible(address, key)
        value = engine._half(engine.fact[op.bank][physical], op.half)
        if value is None:
            self.fail(address, "reads unwritten factor bank %d word %d" % (op.bank, word))
        return value

    def read_select(self, address, lane, code):
        engine = self.engine
        if code == isa.SEL_ZERO:
            return fp32.POS_ZERO
        if code == isa.SEL_ONE:
            return fp32.ONE
        if code == isa.SEL_TWO:
            return fp32.TWO
        if code < 16:
            key = ("bcast", code)
            value = engine.bcast[self.slot][code]
        elif code < 20:
            key = ("lreg", lane, code - 16)
            value = engine.lreg[self.slot][lane][code - 16]
        else:
            buffer = code - isa.SEL_RECIP0
            pivots = self.recip_writes[buffer]
            for issued in pivots:
                if self.time - self.recip_distance < issued < self.time:
                    self.fail(address, "reads reciprocal %d %d cycles after its pivot"
                              % (buffer, self.time - issued))
            if not any(issued <= self.time - self.recip_distance for issued in pivots):
                self.fail(address, "reads reciprocal %d before this solve wrote it" % buffer)
            return engine.recip[self.slot][buffer]
        if key not in self.writes:
            self.fail(address, "reads %s before this solve wrote it" % (key,))
        self.check_visible(address, key)
        return value

    def note_write(self, key):
        self.writes.setdefault(key, []).append(self.time)

    def execute(self, address, ops):
        engine = self.engine
        self.check_word_rules(address, ops)

        # read every operand first
        results = []
        for lane, op in enumerate(ops):
            if op.empty:
                results.append(None)
                continue
            bank_value = self.read_bank(address, op)
            x = self.read_select(address, lane, op.xsel)
            y = self.read_select(address, lane, op.ysel)
            if op.bank_is_a:
                result = engine._fma(bank_value, x, y, neg_product=op.neg)
            else:
                result = engine._fma(x, y, bank_value, neg_product=op.neg)
            results.append(result)

        # then write the results
        for lane, op in enumerate(ops):
            result = results[lane]
            if result is None:
                continue
            if op.flag == isa.FLAG_CAPTURE:
                self.capture(address, isa.capture_index(op), result)
                continue
            if op.dest in (isa.DEST_BANK, isa.DEST_BANK_OTHER, isa.DEST_BANK_BCAST):
                half = op.half ^ 1 if op.dest == isa.DEST_BANK_OTHER else op.half
                if self.is_conductance_word(op.bank, op.word) is not None:
                    self.fail(address, "writes a conductance word")
                physical = self.slot_words * self.slot + op.word
                engine.fact[op.bank][physical] = engine._set_half(engine.fact[op.bank][physical], half, result)
                self.note_write(("fact", op.bank, physical, half))
            if op.dest == isa.DEST_LREG:
                engine.lreg[self.slot][lane][op.dsel & 3] = result
                self.note_write(("lreg", lane, op.dsel & 3))
            if op.dest in (isa.DEST_BCAST, isa.DEST_BANK_BCAST):
                engine.bcast[self.slot][op.dsel] = result
                self.note_write(("bcast", op.dsel))
            if op.flag in (isa.FLAG_PIVOT0, isa.FLAG_PIVOT1):
                buffer = op.flag - isa.FLAG_PIVOT0
                value, nan, zero = fp32.reciprocal(result)
                if nan:
                    engine.flags |= 1
                if zero:
                    engine.flags |= 4
                engine.recip[self.slot][buffer] = value
                self.recip_writes[buffer].append(self.time)

    def capture(self, address, index, value):
        engine = self.engine
        if index < 16:
            word, half = 17 + 2 * index, 0
        else:
            terminal = index - 16
            word, half = 9 + terminal // 2, terminal % 2
        bank = engine.hist[self.slot]
        bank[word] = engine._set_half(bank[word], half, value)
        self.captured.add(("hist", word, half))
        if index < 8 and (self.masks["sat"] >> index) & 1:
            move = engine.curve_search(self.slot, index, value)
            if move is not None:
                self.trace.moves.append((index,) + move)
                self.trace.restamps.append(len(self.trace.words) - 1)
