#!/usr/bin/env python3
"""FP32 vectors for the fp_fma and pivot_recip unit benches.

The expected results come from exact rational arithmetic and follow the
interface specification, section Arithmetic.
"""

import argparse
import math
import random
import struct
import sys
from fractions import Fraction

QUIET_NAN = 0x7FC00000
MAX_FINITE = 0x7F7FFFFF
PLUS_INF = 0x7F800000
MIN_NORMAL = 0x00800000
ONE = 0x3F800000


def pack(sign, exponent, fraction):
    assert 0 <= exponent <= 0xFF and 0 <= fraction <= 0x7FFFFF
    return (sign << 31) | (exponent << 23) | fraction


def decode(bits):
    """Return (kind, sign, value) with subnormals read as zero."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, None
    if exponent == 0:
        return "zero", sign, Fraction(0)
    magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return "number", sign, -magnitude if sign else magnitude


def exponent_of(magnitude):
    """Largest e with 2**e <= magnitude, for a positive Fraction."""
    estimate = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** estimate > magnitude:
        estimate -= 1
    return estimate


def round_value(value):
    """Round a nonzero exact value to FP32 bits: nearest even with an unbounded
    exponent, then flush below 2**-126 and saturate to infinity at 2**128."""
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = exponent_of(magnitude)
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1
    if exponent < -126:
        return pack(sign, 0, 0)
    if exponent >= 128:
        return pack(sign, 0xFF, 0)
    return pack(sign, exponent + 127, significand - (1 << 23))


def encode_exact(value):
    """FP32 bits of a value that is exactly a normal number or zero, else None."""
    if value == 0:
        return 0
    bits = round_value(value)
    kind, _, decoded = decode(bits)
    if kind == "number" and decoded == value:
        return bits
    return None


def flags_of(bits):
    nan = (bits & 0x7FFFFFFF) > PLUS_INF
    inf = (bits & 0x7FFFFFFF) == PLUS_INF
    return (int(nan) << 1) | int(inf)


def fma_reference(a, b, c, neg_product, neg_addend):
    kind_a, sign_a, value_a = decode(a)
    kind_b, sign_b, value_b = decode(b)
    kind_c, sign_c, value_c = decode(c)
    sign_product = sign_a ^ sign_b ^ neg_product
    sign_addend = sign_c ^ neg_addend
    if "nan" in (kind_a, kind_b, kind_c):
        return QUIET_NAN
    if (kind_a == "inf" and kind_b == "zero") or (kind_b == "inf" and kind_a == "zero"):
        return QUIET_NAN
    product_inf = "inf" in (kind_a, kind_b)
    if product_inf and kind_c == "inf" and sign_product != sign_addend:
        return QUIET_NAN
    if product_inf:
        return pack(sign_product, 0xFF, 0)
    if kind_c == "inf":
        return pack(sign_addend, 0xFF, 0)
    product = value_a * value_b
    if neg_product:
        product = -product
    addend = -value_c if neg_addend else value_c
    total = product + addend
    if total == 0:
        both_negative_zero = product == 0 and addend == 0 and sign_product and sign_addend
        return pack(1, 0, 0) if both_negative_zero else 0
    return round_value(total)


def recip_reference(pivot):
    kind, sign, value = decode(pivot)
    if kind in ("nan", "inf"):
        return QUIET_NAN, 0b01
    if kind == "zero":
        return pack(sign, 0, 0), 0b10
    return round_value(1 / value), 0b00


class Generator:
    def __init__(self, seed):
        self.rng = random.Random(seed)

    def bits(self):
        return self.rng.getrandbits(32)

    def normal(self, low=1, high=254, sign=None):
        if sign is None:
            sign = self.rng.getrandbits(1)
        exponent = self.rng.randint(low, high)
        return pack(sign, exponent, self.fraction())

    def fraction(self):
        # favour fractions with long runs of ones or zeros at either end
        choice = self.rng.randrange(8)
        if choice == 0:
            return 0
        if choice == 1:
            return 0x7FFFFF
        if choice == 2:
            return self.rng.getrandbits(self.rng.randint(1, 6))
        if choice == 3:
            return 0x7FFFFF ^ self.rng.getrandbits(self.rng.randint(1, 6))
        if choice == 4:
            return self.rng.getrandbits(self.rng.randint(1, 6)) << self.rng.randint(10, 17)
        return self.rng.getrandbits(23)

    def special(self):
        sign = self.rng.getrandbits(1)
        choice = self.rng.randrange(6)
        if choice == 0:
            return pack(sign, 0, 0)
        if choice == 1:
            return pack(sign, 0, self.rng.randint(1, 0x7FFFFF))
        if choice == 2:
            return pack(sign, 0xFF, 0)
        if choice == 3:
            return pack(sign, 0xFF, self.rng.randint(1, 0x7FFFFF))
        if choice == 4:
            return pack(sign, 1, self.fraction())
        return pack(sign, 254, self.fraction())

    def nearby(self, bits, spread=3):
        """An FP32 value a few units in the last place away, same sign."""
        magnitude = (bits & 0x7FFFFFFF) + self.rng.randint(-spread, spread)
        magnitude = min(max(magnitude, MIN_NORMAL), MAX_FINITE)
        return (bits & 0x80000000) | magnitude

    def flags(self):
        return self.rng.getrandbits(1), self.rng.getrandbits(1)

    def product_pair(self, exponent_sum_low=-120, exponent_sum_high=120):
        """Two normal operands whose unbiased exponents add up to a value in range."""
        target = self.rng.randint(exponent_sum_low, exponent_sum_high)
        low = max(-126, target - 127)
        high = min(127, target + 126)
        exponent_a = self.rng.randint(low, high)
        exponent_b = target - exponent_a
        a = pack(self.rng.getrandbits(1), exponent_a + 127, self.fraction())
        b = pack(self.rng.getrandbits(1), exponent_b + 127, self.fraction())
        return a, b

    def addend_for(self, value, neg_addend):
        """Operand c with (neg_addend ? -c : c) equal to value, or None."""
        bits = encode_exact(value)
        if bits is None:
            return None
        return bits ^ 0x80000000 if neg_addend else bits

    def case_uniform(self):
        neg_product, neg_addend = self.flags()
        return self.bits(), self.bits(), self.bits(), neg_product, neg_addend

    def case_mixed(self):
        operands = []
        for _ in range(3):
            if self.rng.randrange(4) == 0:
                operands.append(self.special())
            else:
                operands.append(self.normal())
        neg_product, neg_addend = self.flags()
        return operands[0], operands[1], operands[2], neg_product, neg_addend

    def case_close_exponents(self):
        a, b = self.product_pair()
        product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
        offset = self.rng.randint(-30, 30)
        exponent_c = min(max(product_exponent + offset, 1), 254)
        c = pack(self.rng.getrandbits(1), exponent_c, self.fraction())
        neg_product, neg_addend = self.flags()
        return a, b, c, neg_product, neg_addend

    def case_cancel(self):
        a, b = self.product_pair()
        neg_product, neg_addend = self.flags()
        product = decode(a)[2] * decode(b)[2]
        if neg_product:
            product = -product
        nearest = round_value(-product)
        kind, _, value = decode(nearest)
        if kind != "number":
            return self.case_mixed()
        c_value = decode(self.nearby(nearest, 2))[2]
        if self.rng.randrange(4) == 0:
            c_value = value
        c = self.addend_for(c_value, neg_addend)
        if c is None:
            return self.case_mixed()
        return a, b, c, neg_product, neg_addend

    def case_tie(self):
        """Sum exactly half-way between two FP32 values, or just off it."""
        a, b = self.product_pair()
        neg_product, neg_addend = self.flags()
        product = decode(a)[2] * decode(b)[2]
        if neg_product:
            product = -product
        magnitude = abs(product)
        unit = Fraction(2) ** (exponent_of(magnitude) - 23)
        if self.rng.randrange(2):
            unit *= Fraction(2) ** self.rng.randint(-3, 3)
        base = math.floor(magnitude / unit) * unit
        target = base + unit / 2 + self.rng.choice([0, 0, 0, 1, -1]) * unit * Fraction(1, 1 << 30)
        if product < 0:
            target = -target
        c = self.addend_for(target - product, neg_addend)
        if c is None:
            return self.case_close_exponents()
        return a, b, c, neg_product, neg_addend

    def case_small_product(self):
        """Addend far larger than the product, which only rounds it."""
        neg_product, neg_addend = self.flags()
        c = self.normal(30, 230)
        exponent_c = ((c >> 23) & 0xFF) - 127
        half_unit = exponent_c - 24 + self.rng.randint(-40, 2)
        if half_unit < -250:
            return self.case_mixed()
        exponent_a = max(-126, min(127, half_unit // 2))
        exponent_b = half_unit - exponent_a
        if not -126 <= exponent_b <= 127:
            return self.case_mixed()
        fraction_a = 0 if self.rng.randrange(2) else self.fraction()
        a = pack(self.rng.getrandbits(1), exponent_a + 127, fraction_a)
        b = pack(self.rng.getrandbits(1), exponent_b + 127, 0)
        return a, b, c, neg_product, neg_addend

    def case_carry(self):
        """Significands of ones, so that rounding carries into the exponent."""
        neg_product, neg_addend = self.flags()
        a = pack(self.rng.getrandbits(1), self.rng.randint(100, 154), 0x7FFFFF ^ self.rng.getrandbits(3))
        b = pack(self.rng.getrandbits(1), self.rng.randint(100, 154), 0x7FFFFF ^ self.rng.getrandbits(3))
        if self.rng.randrange(2):
            b = pack(b >> 31, (b >> 23) & 0xFF, self.rng.getrandbits(2))
        product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
        exponent_c = min(max(product_exponent - self.rng.randint(20, 30), 1), 254)
        c = pack(self.rng.getrandbits(1), exponent_c, self.fraction())
        return a, b, c, neg_product, neg_addend

    def case_range_edge(self):
        """Results near 2**-126 or 2**128."""
        neg_product, neg_addend = self.flags()
        if self.rng.randrange(2):
            a, b = self.product_pair(-128, -124)
            exponent_c = self.rng.randint(1, 3)
        else:
            a, b = self.product_pair(125, 128)
            exponent_c = self.rng.randint(252, 254)
        if self.rng.randrange(3) == 0:
            c = pack(self.rng.getrandbits(1), 0, 0)
        else:
            c = pack(self.rng.getrandbits(1), exponent_c, self.fraction())
        return a, b, c, neg_product, neg_addend

    def case_exact_zero(self):
        neg_product, neg_addend = self.flags()
        if self.rng.randrange(2):
            zeros = []
            for _ in range(3):
                fraction = 0 if self.rng.randrange(2) else self.rng.getrandbits(23)
                zeros.append(pack(self.rng.getrandbits(1), 0, fraction))
            a = zeros[0]
            b = zeros[1] if self.rng.randrange(2) else self.normal()
            return a, b, zeros[2], neg_product, neg_addend
        a, b = self.product_pair(-100, 100)
        product = decode(a)[2] * decode(b)[2]
        if neg_product:
            product = -product
        c = self.addend_for(-product, neg_addend)
        if c is None:
            b = pack(b >> 31, (b >> 23) & 0xFF, 0)
            product = decode(a)[2] * decode(b)[2]
            if neg_product:
                product = -product
            c = self.addend_for(-product, neg_addend)
        if c is None:
            return self.case_mixed()
        return a, b, c, neg_product, neg_addend

    def fma_case(self):
        cases = [
            (10, self.case_uniform),
            (15, self.case_mixed),
            (15, self.case_close_exponents),
            (15, self.case_cancel),
            (15, self.case_tie),
            (8, self.case_small_product),
            (8, self.case_carry),
            (8, self.case_range_edge),
            (6, self.case_exact_zero),
        ]
        pick = self.rng.randrange(sum(weight for weight, _ in cases))
        for weight, case in cases:
            if pick < weight:
                return case()
            pick -= weight
        raise AssertionError("weights")

    def recip_case(self):
        choice = self.rng.randrange(10)
        sign = self.rng.getrandbits(1)
        if choice == 0:
            return self.bits()
        if choice == 1:
            return self.special()
        if choice == 2:
            return pack(sign, self.rng.randint(250, 254), self.fraction())
        if choice == 3:
            return pack(sign, self.rng.randint(1, 4), self.fraction())
        if choice == 4:
            return pack(sign, self.rng.randint(1, 254), self.rng.getrandbits(self.rng.randint(1, 4)))
        if choice == 5:
            return pack(sign, self.rng.randint(1, 254), 0x7FFFFF ^ self.rng.getrandbits(self.rng.randint(1, 4)))
        return self.normal()


def power_of_two(exponent, sign=0):
    return pack(sign, exponent + 127, 0)


def fma_directed():
    """Hand-picked cases, each as (a, b, c, neg_product, neg_addend)."""
    cases = []
    signed_zeros = [0x00000000, 0x80000000]
    for a in signed_zeros:
        for c in signed_zeros:
            for neg_product in (0, 1):
                for neg_addend in (0, 1):
                    cases.append((a, ONE, c, neg_product, neg_addend))
    cases += [
        # subnormal operands read as zero
        (0x00000001, ONE, 0x80000000, 0, 0),
        (0x807FFFFF, 0x40000000, 0x00000000, 0, 0),
        (ONE, ONE, 0x00400000, 0, 0),
        # infinities and NaNs
        (PLUS_INF, 0x00000000, ONE, 0, 0),
        (0x00000001, 0xFF800000, ONE, 0, 0),
        (PLUS_INF, ONE, 0xFF800000, 0, 0),
        (PLUS_INF, ONE, PLUS_INF, 0, 1),
        (PLUS_INF, ONE, PLUS_INF, 0, 0),
        (PLUS_INF, 0xBF800000, ONE, 0, 0),
        (ONE, ONE, 0xFF800000, 0, 0),
        (0x7F800001, ONE, ONE, 0, 0),
        (ONE, 0xFFC00000, ONE, 0, 0),
        (ONE, ONE, 0x7FFFFFFF, 0, 0),
        (0x7FC00000, 0x00000000, PLUS_INF, 0, 0),
        # overflow, and the tie at the largest value
        (MAX_FINITE, 0x40000000, 0x00000000, 0, 0),
        (MAX_FINITE, ONE, power_of_two(103), 0, 0),
        (MAX_FINITE, ONE, 0x53000000 - 1, 0, 0),
        (MAX_FINITE, ONE, power_of_two(103), 1, 1),
        (MAX_FINITE, ONE, power_of_two(104), 0, 1),
        # the edge at 2**-126
        (power_of_two(-100), power_of_two(-51), MIN_NORMAL, 1, 0),
        (power_of_two(-100), 0x32000001, MIN_NORMAL, 1, 0),
        (power_of_two(-63), power_of_two(-63), 0x00000000, 0, 0),
        (power_of_two(-63), power_of_two(-64), 0x00000000, 1, 0),
        (power_of_two(-126), 0x3F7FFFFF, 0x00000000, 0, 0),
        (0x3F7FFFFF, 0x00800001, 0x00000000, 0, 0),
        (MIN_NORMAL, 0x3F000000, 0x00000000, 0, 0),
        (MIN_NORMAL, ONE, 0x00800001, 0, 1),
        # rounding that carries into the exponent
        (0x3FFFFFFF, 0x3FFFFFFF, 0x00000000, 0, 0),
        (0x3F7FFFFF, ONE, power_of_two(-25), 0, 0),
        (0x3F7FFFFF, ONE, power_of_two(-25), 1, 1),
        (0x3F7FFFFF, 0x3F800001, 0x00000000, 0, 0),
        # ties to even on both sides
        (ONE, ONE, power_of_two(-24), 0, 0),
        (0x3F800001, ONE, power_of_two(-24), 0, 0),
        (ONE, ONE, power_of_two(-24), 0, 1),
        (ONE, ONE, power_of_two(-25), 0, 1),
        (0x3F800001, 0x3F800001, 0x00000000, 0, 0),
        (0x3F800003, 0x3F800003, 0x00000000, 0, 0),
        # a tiny product next to a much larger addend
        (power_of_two(-120), power_of_two(-120), ONE, 0, 0),
        (power_of_two(-120), power_of_two(-120), ONE, 1, 0),
        (power_of_two(-120), power_of_two(-120), 0x3F800001, 1, 0),
        (power_of_two(100), power_of_two(27), MAX_FINITE, 1, 0),
        (power_of_two(-23), power_of_two(-3), ONE, 1, 0),
        # a tiny addend next to a much larger product
        (ONE, ONE, power_of_two(-80), 0, 0),
        (ONE, ONE, power_of_two(-80), 0, 1),
        (0x3FFFFFFF, 0x3FFFFFFF, power_of_two(-100), 0, 1),
        # exact cancellation in every sign combination
        (0x40490FDB, 0x3F800000, 0x40490FDB, 0, 1),
        (0x40490FDB, 0x3F800000, 0x40490FDB, 1, 0),
        (0x40490FDB, 0xBF800000, 0x40490FDB, 0, 0),
        (0x3FFFFFFF, 0x3FFFFFFF, 0x407FFFFE, 0, 1),
        # the largest and smallest exponents at once
        (MAX_FINITE, MAX_FINITE, MIN_NORMAL, 0, 0),
        (MIN_NORMAL, MIN_NORMAL, MAX_FINITE, 0, 0),
        (MIN_NORMAL, MIN_NORMAL, MIN_NORMAL, 0, 1),
    ]
    return cases


def recip_directed():
    cases = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, PLUS_INF, 0xFF800000,
             0x7FC00000, 0xFFFFFFFF, 0x7F800001, ONE, 0xBF800000, 0x3F800001,
             0x3FFFFFFF, MAX_FINITE, 0xFF7FFFFF, MIN_NORMAL, 0x80800000,
             0x7F000000, 0x7E800000, 0x7E800001, 0x7E7FFFFF, 0x7EFFFFFF,
             0x00FFFFFF, 0x40400000, 0x3EAAAAAB, 0x41200000]
    cases += [pack(0, exponent, 0) for exponent in range(1, 255)]
    cases += [pack(1, exponent, 0x7FFFFF) for exponent in range(1, 255)]
    return cases


def self_check(count, seed):
    """Check round_value against the host's double to float rounding, which
    is exact for a product of two FP32 values."""
    rng = random.Random(seed)
    checked = 0
    while checked < count:
        a = pack(rng.getrandbits(1), rng.randint(65, 189), rng.getrandbits(23))
        b = pack(rng.getrandbits(1), rng.randint(65, 189), rng.getrandbits(23))
        value_a = struct.unpack("<f", struct.pack("<I", a))[0]
        value_b = struct.unpack("<f", struct.pack("<I", b))[0]
        host = struct.unpack("<I", struct.pack("<f", value_a * value_b))[0]
        if ((host >> 23) & 0xFF) in (0, 0xFF):
            continue
        ours = fma_reference(a, b, 0, 0, 0)
        if ours != host:
            sys.exit(f"self-check failed: {a:08x} * {b:08x} gives {ours:08x}, host {host:08x}")
        checked += 1
    print(f"self-check: {checked} products agree with the host rounding")


def write_fma(path, count, seed):
    generator = Generator(seed)
    cases = fma_directed()
    while len(cases) < count:
        cases.append(generator.fma_case())
    with open(path, "w") as handle:
        handle.write(f"{len(cases)}\n")
        for index, (a, b, c, neg_product, neg_addend) in enumerate(cases):
            expected = fma_reference(a, b, c, neg_product, neg_addend)
            control = (neg_product << 1) | neg_addend
            handle.write(f"{a:08x} {b:08x} {c:08x} {control:x} {expected:08x} {flags_of(expected):x}\n")
            if (index + 1) % 25000 == 0:
                print(f"fma: {index + 1} of {len(cases)} vectors written")
    print(f"fma: {len(cases)} vectors in {path}")


def write_recip(path, count, seed, sweep):
    generator = Generator(seed)
    cases = recip_directed()
    if sweep:
        # every fraction once, with a random sign and exponent
        for fraction in range(1 << 23):
            cases.append(pack(generator.rng.getrandbits(1), generator.rng.randint(1, 254), fraction))
    while len(cases) < count:
        cases.append(generator.recip_case())
    with open(path, "w") as handle:
        handle.write(f"{len(cases)}\n")
        for pivot in cases:
            expected, flags = recip_reference(pivot)
            handle.write(f"{pivot:08x} {expected:08x} {flags:x}\n")
    print(f"recip: {len(cases)} vectors in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("kind", choices=["fma", "recip", "self-check"])
    parser.add_argument("--count", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out")
    parser.add_argument("--sweep", action="store_true", help="recip: add every fraction once")
    arguments = parser.parse_args()
    if arguments.kind == "self-check":
        self_check(arguments.count, arguments.seed)
        return
    if not arguments.out:
        parser.error("--out is required")
    if arguments.kind == "fma":
        write_fma(arguments.out, arguments.count, arguments.seed)
    else:
        write_recip(arguments.out, arguments.count, arguments.seed, arguments.sweep)


if __name__ == "__main__":
    main()
