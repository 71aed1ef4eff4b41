"""FP32 arithmetic tests."""

import os
import random
import struct
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import fp32  # noqa: E402

MAX = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def exact(pattern):
    """Exact value of a finite pattern, subnormals read as zero."""
    if fp32.is_zero(pattern):
        return Fraction(0)
    sign = -1 if pattern >> 31 else 1
    exponent = (pattern >> 23) & 0xFF
    significand = (pattern & 0x7FFFFF) | 0x800000
    return sign * Fraction(significand) * Fraction(2) ** (exponent - 150)


def reference_round(value):
    """Round a nonzero Fraction by the engine's rule, by Fraction arithmetic alone."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    kept = scaled.numerator // scaled.denominator
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept % 2 == 1):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + 127) << 23) | (kept & 0x7FFFFF)


def reference_fma(a, b, c, neg_product=False, neg_addend=False):
    product = exact(a) * exact(b) * (-1 if neg_product else 1)
    addend = exact(c) * (-1 if neg_addend else 1)
    total = product + addend
    if total == 0:
        return None
    return reference_round(total)


def random_pattern(generator, low=1, high=254):
    sign = generator.getrandbits(1)
    exponent = generator.randint(low, high)
    return sign << 31 | exponent << 23 | generator.getrandbits(23)


def to_f32(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def test_directed_special_values():
    one = fp32.ONE
    nan = fp32.QNAN
    inf = fp32.POS_INF
    # NaN operands, including signalling patterns
    for pattern in (0x7FC00000, 0x7F800001, 0xFFFFFFFF):
        assert fp32.fma(pattern, one, one) == (nan, True, False)
        assert fp32.fma(one, pattern, one) == (nan, True, False)
        assert fp32.fma(one, one, pattern) == (nan, True, False)
    # infinity times zero, and infinities of opposite sign
    assert fp32.fma(inf, fp32.POS_ZERO, one) == (nan, True, False)
    assert fp32.fma(fp32.NEG_ZERO, fp32.NEG_INF, one) == (nan, True, False)
    assert fp32.fma(inf, 0x00000001, one) == (nan, True, False)
    assert fp32.fma(inf, one, fp32.NEG_INF) == (nan, True, False)
    assert fp32.fma(inf, one, inf, neg_product=True) == (nan, True, False)
    assert fp32.fma(inf, one, inf, neg_addend=True) == (nan, True, False)
    # infinite operands otherwise give infinity of their sign
    assert fp32.fma(inf, one, inf) == (inf, False, True)
    assert fp32.fma(inf, one, MAX) == (inf, False, True)
    assert fp32.fma(inf, one, one, neg_product=True) == (fp32.NEG_INF, False, True)
    assert fp32.fma(one, one, fp32.NEG_INF) == (fp32.NEG_INF, False, True)
    assert fp32.fma(one, one, inf, neg_addend=True) == (fp32.NEG_INF, False, True)


def test_directed_zeros():
    one = fp32.ONE
    plus, minus = fp32.POS_ZERO, fp32.NEG_ZERO
    assert fp32.fma(plus, one, minus)[0] == plus
    assert fp32.fma(minus, one, minus)[0] == minus
    assert fp32.fma(minus, one, plus)[0] == plus
    assert fp32.fma(plus, one, minus, neg_product=True)[0] == minus
    assert fp32.fma(plus, one, plus, neg_addend=True, neg_product=True)[0] == minus
    assert fp32.fma(one, one, one, neg_product=True)[0] == plus
    assert fp32.fma(one, one, 0xBF800000)[0] == plus
    # subnormal inputs read as zero of their sign
    assert fp32.fma(0x00000001, one, minus)[0] == plus
    assert fp32.fma(0x80000001, one, minus)[0] == minus
    assert fp32.fma(0x807FFFFF, one, 0x80000005)[0] == minus
    assert fp32.fma(one, one, 0x00400000)[0] == one
    assert fp32.fma(0x00400000, 0x7F000000, plus)[0] == plus


def test_directed_rounding_and_range():
    one = fp32.ONE
    half_ulp = 0x33800000          # 2**-24
    # ties go to even
    assert fp32.fma(one, one, half_ulp)[0] == one
    assert fp32.fma(0x3F800001, one, half_ulp)[0] == 0x3F800002
    assert fp32.fma(one, one, 0x33800001)[0] == 0x3F800001
    # flush below 2**-126 after rounding
    assert fp32.fma(0x3F7FFFFF, MIN_NORMAL, fp32.POS_ZERO)[0] == fp32.POS_ZERO
    assert fp32.fma(0xBF7FFFFF, MIN_NORMAL, fp32.POS_ZERO)[0] == fp32.NEG_ZERO
    assert fp32.fma(one, MIN_NORMAL, fp32.POS_ZERO)[0] == MIN_NORMAL
    # (1 + 2**-23)(1 - 2**-23) * 2**-126 is below 2**-126 but rounds up to it
    assert fp32.fma(0x00800001, 0x3F7FFFFE, fp32.POS_ZERO)[0] == MIN_NORMAL
    assert fp32.fma(0x80800001, 0x3F7FFFFE, fp32.NEG_ZERO)[0] == 0x80800000
    # overflow at 2**128 after rounding
    assert fp32.fma(MAX, fp32.TWO, fp32.POS_ZERO) == (fp32.POS_INF, False, True)
    assert fp32.fma(MAX, one, MAX) == (fp32.POS_INF, False, True)
    # half an ulp above MAX ties, and MAX is odd, so it rounds up to 2**128
    assert fp32.fma(MAX, one, 0x73000000)[0] == fp32.POS_INF
    assert fp32.fma(MAX, one, 0x72FFFFFF)[0] == MAX
    assert fp32.fma(0x7F7FFFFE, one, 0x73000000)[0] == 0x7F7FFFFE
    assert fp32.fma(MAX, one, MAX, neg_product=True, neg_addend=True)[0] == fp32.NEG_INF


def test_fused_single_rounding():
    # (1 + 2**-12)**2 - 1 needs the unrounded product
    a = 0x3F800800
    result = fp32.fma(a, a, fp32.ONE, neg_addend=True)[0]
    assert fp32.value(result) == 2.0 ** -11 + 2.0 ** -24


def test_random_products_against_host():
    generator = random.Random(11)
    for _ in range(20000):
        a = random_pattern(generator, 64, 190)
        b = random_pattern(generator, 64, 190)
        product = fp32.value(a) * fp32.value(b)
        expected = to_f32(product)
        assert fp32.fma(a, b, fp32.POS_ZERO)[0] == expected, (hex(a), hex(b))


def test_random_sums_against_host():
    generator = random.Random(12)
    for _ in range(20000):
        a = random_pattern(generator, 100, 150)
        c = random_pattern(generator, 100, 150)
        total = fp32.value(a) + fp32.value(c)
        if total == 0:
            continue
        assert fp32.fma(a, fp32.ONE, c)[0] == to_f32(total), (hex(a), hex(c))


def test_random_fma_against_fractions():
    generator = random.Random(13)
    checked = 0
    for index in range(20000):
        if index % 4 == 0:
            a = random_pattern(generator, 1, 254)
            b = random_pattern(generator, 1, 254)
            c = random_pattern(generator, 1, 254)
        elif index % 4 == 1:
            # products near the bottom of the range
            a = random_pattern(generator, 1, 40)
            b = random_pattern(generator, 60, 110)
            c = random_pattern(generator, 1, 30)
        elif index % 4 == 2:
            # cancellation
            a = random_pattern(generator, 120, 135)
            b = random_pattern(generator, 120, 135)
            product = exact(a) * exact(b)
            c = reference_round(-product) ^ generator.getrandbits(3)
        else:
            # near overflow
            a = random_pattern(generator, 180, 254)
            b = random_pattern(generator, 120, 140)
            c = random_pattern(generator, 200, 254)
        neg_product = generator.random() < 0.5
        neg_addend = generator.random() < 0.3
        expected = reference_fma(a, b, c, neg_product, neg_addend)
        result, nan, inf = fp32.fma(a, b, c, neg_product, neg_addend)
        if expected is None:
            assert result == fp32.POS_ZERO
            continue
        assert result == expected, (hex(a), hex(b), hex(c), neg_product, neg_addend)
        assert not nan and inf == fp32.is_inf(expected)
        checked += 1
    assert checked > 15000


def test_reciprocal():
    generator = random.Random(14)
    for _ in range(20000):
        pivot = random_pattern(generator, 1, 254)
        expected = reference_round(1 / exact(pivot))
        assert fp32.reciprocal(pivot) == (expected, False, False), hex(pivot)
    assert fp32.reciprocal(fp32.TWO)[0] == 0x3F000000
    assert fp32.reciprocal(0x40400000)[0] == to_f32(1 / 3.0)
    assert fp32.reciprocal(fp32.POS_ZERO) == (fp32.POS_ZERO, False, True)
    assert fp32.reciprocal(fp32.NEG_ZERO) == (fp32.NEG_ZERO, False, True)
    assert fp32.reciprocal(0x80000003) == (fp32.NEG_ZERO, False, True)
    assert fp32.reciprocal(fp32.POS_INF) == (fp32.QNAN, True, False)
    assert fp32.reciprocal(fp32.NEG_INF) == (fp32.QNAN, True, False)
    assert fp32.reciprocal(0x7FA00000) == (fp32.QNAN, True, False)
    # 1/2**127 flushes and 1/2**126 does not
    assert fp32.reciprocal(0x7F000000)[0] == fp32.POS_ZERO
    assert fp32.reciprocal(0xFF000000)[0] == fp32.NEG_ZERO
    assert fp32.reciprocal(0x7E800000)[0] == MIN_NORMAL
    assert fp32.reciprocal(MIN_NORMAL)[0] == 0x7E800000


def test_compare():
    less = fp32.compare_less
    at_least = fp32.compare_greater_equal
    assert not less(fp32.NEG_ZERO, fp32.POS_ZERO)
    assert at_least(fp32.NEG_ZERO, fp32.POS_ZERO)
    assert at_least(fp32.POS_ZERO, fp32.NEG_ZERO)
    assert less(0xBF800000, fp32.ONE)
    assert less(0xC0000000, 0xBF800000)
    assert not at_least(0xC0000000, 0xBF800000)
    assert less(fp32.NEG_INF, 0xFF7FFFFF)
    assert at_least(fp32.POS_INF, fp32.POS_INF)
    assert not less(fp32.QNAN, fp32.ONE)
    assert not at_least(fp32.QNAN, fp32.ONE)
    assert not less(fp32.ONE, fp32.QNAN)
    assert not at_least(fp32.ONE, fp32.QNAN)
    generator = random.Random(15)
    for _ in range(5000):
        x = random_pattern(generator)
        y = random_pattern(generator)
        assert less(x, y) == (fp32.value(x) < fp32.value(y))
        assert at_least(x, y) == (fp32.value(x) >= fp32.value(y))


if __name__ == "__main__":
    from runner import run
    sys.exit(run(globals()))
