"""FP32 arithmetic of the engine."""

import struct

QNAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
ONE = 0x3F800000
TWO = 0x40000000


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value(pattern):
    return struct.unpack("<f", struct.pack("<I", pattern & 0xFFFFFFFF))[0]


def is_nan(pattern):
    return (pattern & 0x7F800000) == 0x7F800000 and (pattern & 0x007FFFFF) != 0


def is_inf(pattern):
    return (pattern & 0x7FFFFFFF) == 0x7F800000


def is_zero(pattern):
    """True for zeros and for subnormals, which read as zero."""
    return (pattern & 0x7F800000) == 0


def sign_of(pattern):
    return (pattern >> 31) & 1


def flush_input(pattern):
    if is_zero(pattern):
        return pattern & 0x80000000
    return pattern


def _decode(pattern):
    """Return (sign, significand, exponent) of a finite nonzero normal value."""
    exponent = (pattern >> 23) & 0xFF
    significand = (pattern & 0x7FFFFF) | 0x800000
    return sign_of(pattern), significand, exponent - 150


def _round_pack(sign, magnitude, exponent, sticky=False):
    """Round sign * (magnitude + sticky tail) * 2**exponent to FP32.

    magnitude is a positive integer. sticky marks a nonzero remainder below
    the least significant bit of magnitude, as left by a division.
    """
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (sticky or kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        if sticky:
            raise ValueError("sticky bits need at least 25 significant bits")
        kept = magnitude << (24 - length)
        exponent -= 24 - length
    biased = exponent + 150
    if biased <= 0:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def fma(a, b, c, neg_product=False, neg_addend=False):
    """Return (result, nan_flag, inf_flag) of +-(a * b) +- c with one rounding.

    Values travel as 32-bit patterns. The rounding works on exact integers,
    never on host floats: round to nearest even at 24 significant bits with
    an unbounded exponent, then a magnitude below 2**-126 becomes a zero of
    its sign and a magnitude of 2**128 or more becomes an infinity.
    """
    a = flush_input(a)
    b = flush_input(b)
    c = flush_input(c)
    product_sign = sign_of(a) ^ sign_of(b) ^ int(bool(neg_product))
    addend_sign = sign_of(c) ^ int(bool(neg_addend))

    # NaN operands and invalid operations
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN, True, False
    product_inf = is_inf(a) or is_inf(b)
    if product_inf and (is_zero(a) or is_zero(b)):
        return QNAN, True, False
    if product_inf and is_inf(c) and product_sign != addend_sign:
        return QNAN, True, False

    # infinite operands
    if product_inf:
        return (product_sign << 31) | 0x7F800000, False, True
    if is_inf(c):
        return (addend_sign << 31) | 0x7F800000, False, True

    # zero terms
    product_zero = is_zero(a) or is_zero(b)
    addend_zero = is_zero(c)
    if product_zero and addend_zero:
        both_negative = product_sign == 1 and addend_sign == 1
        return (NEG_ZERO if both_negative else POS_ZERO), False, False

    # exact sum as a scaled integer
    terms = []
    if not product_zero:
        _, sig_a, exp_a = _decode(a)
        _, sig_b, exp_b = _decode(b)
        terms.append((product_sign, sig_a * sig_b, exp_a + exp_b))
    if not addend_zero:
        _, sig_c, exp_c = _decode(c)
        terms.append((addend_sign, sig_c, exp_c))
    base = min(term[2] for term in terms)
    total = 0
    for term_sign, significand, exponent in terms:
        scaled = significand << (exponent - base)
        total += -scaled if term_sign else scaled
    if total == 0:
        return POS_ZERO, False, False

    sign = 1 if total < 0 else 0
    result = _round_pack(sign, abs(total), base)
    return result, False, is_inf(result)


def reciprocal(pivot):
    """Return (result, nan_flag, zero_pivot_flag) of 1/pivot."""
    pivot = flush_input(pivot)
    if is_nan(pivot) or is_inf(pivot):
        return QNAN, True, False
    if is_zero(pivot):
        return pivot & 0x80000000, False, True
    sign, significand, exponent = _decode(pivot)

    # 1/(s * 2**e) = (2**48 / s) * 2**(-48 - e)
    quotient, remainder = divmod(1 << 48, significand)
    result = _round_pack(sign, quotient, -48 - exponent, sticky=remainder != 0)
    return result, False, False


def compare_less(x, y):
    """IEEE x < y, with -0 equal to +0; False when either is NaN."""
    if is_nan(x) or is_nan(y):
        return False
    return _order_key(x) < _order_key(y)


def compare_greater_equal(x, y):
    """IEEE x >= y, with -0 equal to +0; False when either is NaN."""
    if is_nan(x) or is_nan(y):
        return False
    return _order_key(x) >= _order_key(y)


def _order_key(pattern):
    magnitude = pattern & 0x7FFFFFFF
    if magnitude == 0:
        return 0
    return -magnitude if sign_of(pattern) else magnitude
