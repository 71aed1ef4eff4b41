"""Link packets and the address map."""

from dataclasses import dataclass, field

VOLTAGE = 1
NORTON = 2
CONFIG_WRITE = 3
STATUS_READ = 4
STATUS = 5

CODE_OK = 0
CODE_BAD_ADDRESS = 1
CODE_BAD_COUNT = 2

MAX_PAYLOAD = 15

# address map
REG_BASE = 0x0000_0000
CURVE_BP_BASE = 0x0001_0000
SEG_COND_BASE = 0x0002_0000
HIST_BASE = 0x0003_0000
FACT_BASE = 0x0004_0000
SCHED_BASE = 0x0005_0000

# registers
REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATE = 0x02
REG_FLAGS = 0x03
REG_ERRORS = 0x04
REG_BUSY_CYCLES = 0x05
REG_SOLVES = 0x06
REG_HOLDS = 0x07
REG_SLOT_CONFIG = 0x10
REG_SLOT_STATUS = 0x18
REG_SEGMENTS = 0x20


@dataclass
class Header:
    type: int
    slot: int = 0
    length: int = 0
    count: int = 0
    code: int = 0
    tag: int = 0
    address: int = 0

    def encode(self):
        return ((self.type & 0xF) << 60
                | (self.slot & 0x3) << 58
                | (self.length & 0xF) << 54
                | (self.count & 0x1F) << 49
                | (self.code & 0x7) << 46
                | (self.tag & 0x3FFF) << 32
                | (self.address & 0xFFFFFFFF))


def decode_header(flit):
    return Header(type=(flit >> 60) & 0xF,
                  slot=(flit >> 58) & 0x3,
                  length=(flit >> 54) & 0xF,
                  count=(flit >> 49) & 0x1F,
                  code=(flit >> 46) & 0x7,
                  tag=(flit >> 32) & 0x3FFF,
                  address=flit & 0xFFFFFFFF)


@dataclass
class Packet:
    header: Header
    payload: list = field(default_factory=list)

    def flits(self):
        return [self.header.encode()] + list(self.payload)


def voltage(slot, tag, volts):
    """VOLTAGE packet from six FP32 patterns."""
    payload = [volts[2 * k] | volts[2 * k + 1] << 32 for k in range(3)]
    return Packet(Header(VOLTAGE, slot=slot, length=3, tag=tag), payload)


def norton(slot, tag, conductances, currents):
    payload = [conductances[k] | currents[k] << 32 for k in range(6)]
    return Packet(Header(NORTON, slot=slot, length=6, tag=tag), payload)


def config_write(address, words, tag=0):
    if not 0 <= len(words) <= MAX_PAYLOAD:
        raise ValueError("a CONFIG_WRITE carries 0 to 15 words")
    return Packet(Header(CONFIG_WRITE, length=len(words), tag=tag,
                         address=address), list(words))


def config_writes(address, words, tag=0):
    """Split a block of words into CONFIG_WRITE packets."""
    packets = []
    for start in range(0, len(words), MAX_PAYLOAD):
        chunk = words[start:start + MAX_PAYLOAD]
        packets.append(config_write(address + start, chunk, tag))
    return packets


def status_read(address, count, tag=0):
    return Packet(Header(STATUS_READ, count=count, tag=tag, address=address))


def status(address, count, tag, code, words=()):
    return Packet(Header(STATUS, length=len(words), count=count, code=code,
                         tag=tag, address=address), list(words))


def hist_address(slot, word):
    return HIST_BASE + 256 * slot + word


def fact_address(bank, word):
    return FACT_BASE + 256 * bank + word


def sched_address(half_index):
    return SCHED_BASE + half_index


def decode_address(address):
    """Return (target, index, offset) or None outside the map.

    target is one of 'reg', 'curve_bp', 'seg_cond', 'hist', 'fact', 'sched';
    index is the slot (hist) or bank (fact), else 0.
    """
    if 0 <= address <= 0xFF:
        return "reg", 0, address
    base = address & 0xFFFF0000
    low = address & 0xFFFF
    if base == CURVE_BP_BASE and low < 256:
        return "curve_bp", 0, low
    if base == SEG_COND_BASE and low < 256:
        return "seg_cond", 0, low
    if base == HIST_BASE and (low >> 8) < 4 and (low & 0xFF) < 64:
        return "hist", low >> 8, low & 0xFF
    if base == FACT_BASE and (low >> 8) < 4 and (low & 0xFF) < 128:
        return "fact", low >> 8, low & 0xFF
    if base == SCHED_BASE and low < 512:
        return "sched", 0, low
    return None
