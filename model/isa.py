"""Schedule word and op encoding."""

from dataclasses import dataclass, replace

# operand selects
SEL_BCAST0 = 0
SEL_LREG0 = 16
SEL_RECIP0 = 24
SEL_RECIP1 = 25
SEL_ZERO = 26
SEL_ONE = 27
SEL_TWO = 28

# destinations
DEST_NONE = 0
DEST_BANK = 1
DEST_BANK_OTHER = 2
DEST_LREG = 3
DEST_BCAST = 4
DEST_BANK_BCAST = 5

# flags
FLAG_NONE = 0
FLAG_PIVOT0 = 1
FLAG_PIVOT1 = 2
FLAG_CAPTURE = 3

# a schedule word always holds four ops, whatever the lane count of the build
WORD_OPS = 4


@dataclass(frozen=True)
class Op:
    bank_is_a: int = 0
    hist: int = 0
    bank: int = 0
    addr: int = 0
    xsel: int = 0
    ysel: int = 0
    neg: int = 0
    dest: int = DEST_NONE
    dsel: int = 0
    flag: int = FLAG_NONE

    @property
    def empty(self):
        return self.dest == DEST_NONE and self.flag == FLAG_NONE

    @property
    def word(self):
        return self.addr >> 1

    @property
    def half(self):
        return self.addr & 1

    def encode(self, dist_bit=0):
        return ((dist_bit & 1) << 31
                | (self.bank_is_a & 1) << 30
                | (self.hist & 1) << 29
                | (self.bank & 3) << 27
                | (self.addr & 0x7F) << 20
                | (self.xsel & 0x1F) << 15
                | (self.ysel & 0x1F) << 10
                | (self.neg & 1) << 9
                | (self.dest & 7) << 6
                | (self.dsel & 0xF) << 2
                | (self.flag & 3))

    def with_fields(self, **fields):
        return replace(self, **fields)


EMPTY = Op()


def decode_op(pattern):
    op = Op(bank_is_a=(pattern >> 30) & 1,
            hist=(pattern >> 29) & 1,
            bank=(pattern >> 27) & 3,
            addr=(pattern >> 20) & 0x7F,
            xsel=(pattern >> 15) & 0x1F,
            ysel=(pattern >> 10) & 0x1F,
            neg=(pattern >> 9) & 1,
            dest=(pattern >> 6) & 7,
            dsel=(pattern >> 2) & 0xF,
            flag=pattern & 3)
    return op, (pattern >> 31) & 1


def encode_word(ops, distance):
    """Pack four ops and the issue distance to the slot's next word."""
    if len(ops) != WORD_OPS:
        raise ValueError("a word holds %d ops" % WORD_OPS)
    if not 0 <= distance <= 15:
        raise ValueError("issue distance %d does not fit 4 bits" % distance)
    word = 0
    for lane, op in enumerate(ops):
        word |= op.encode((distance >> lane) & 1) << (32 * lane)
    return word


def decode_word(word):
    ops = []
    distance = 0
    for lane in range(WORD_OPS):
        op, dist_bit = decode_op((word >> (32 * lane)) & 0xFFFFFFFF)
        ops.append(op)
        distance |= dist_bit << lane
    return ops, distance


def capture_index(op):
    return (op.dest << 4) | op.dsel


def capture_fields(index):
    """Return (dest, dsel) of a capture op for capture index index."""
    return index >> 4, index & 0xF


def fact_addr(word, half):
    return ((word & 0x1F) << 1) | (half & 1)


def hist_addr(word, half):
    return ((word & 0x3F) << 1) | (half & 1)


def describe(op):
    """Return a one-line text form of an op, for listings."""
    if op.empty:
        return "-"
    source = ("h%d.%d" % (op.word, op.half)) if op.hist else (
        "f%d:%d.%d" % (op.bank, op.word, op.half))

    def sel(code):
        if code < 16:
            return "b%d" % code
        if code < 20:
            return "l%d" % (code - 16)
        return {24: "r0", 25: "r1", 26: "0", 27: "1", 28: "2"}.get(code, "?%d" % code)

    sign = "-" if op.neg else ""
    if op.bank_is_a:
        expr = "%s(%s*%s)+%s" % (sign, source, sel(op.xsel), sel(op.ysel))
    else:
        expr = "%s(%s*%s)+%s" % (sign, sel(op.xsel), sel(op.ysel), source)
    dest = {0: "", 1: " ->bank", 2: " ->other", 3: " ->l%d" % (op.dsel & 3),
            4: " ->b%d" % op.dsel, 5: " ->bank,b%d" % op.dsel}.get(op.dest, " ->?%d" % op.dest)
    flag = {0: "", 1: " pivot0", 2: " pivot1"}.get(op.flag, "")
    if op.flag == FLAG_CAPTURE:
        dest = ""
        flag = " capture%d" % capture_index(op)
    return expr + dest + flag
