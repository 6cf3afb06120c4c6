#!/usr/bin/env python3
"""FP32 model against the host's IEEE single precision and an exact fma check.

numpy float32 is used where both agree by definition: normal operands and
results at least 2^-125 in magnitude (the host keeps denormals, the model
flushes them). fma is checked against the exact value: the result must be the
nearest F32, ties to even. Plain script; exits nonzero on a failure.
"""

import argparse
import os
import random
import struct
import sys
from fractions import Fraction

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from rtu_model.fp import (FINITE, INF, NAN, NEG_INF, NOT_A_NUMBER, ONE, POS_INF, SIGN, decode,
                          fp32_add, fp32_div, fp32_fma, fp32_le, fp32_lt, fp32_mul, fp32_sub)

numpy.seterr(all="ignore")


def host(bits):
    return numpy.frombuffer(struct.pack("<I", bits), dtype=numpy.float32)[0]


def host_bits(value):
    bits = struct.unpack("<I", numpy.float32(value).tobytes())[0]
    if (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF:
        return NAN
    return bits


def exact(bits):
    kind, sign, significand, exponent = decode(bits)
    if kind != FINITE:
        return Fraction(0)
    value = Fraction(significand) * Fraction(2) ** exponent
    return -value if sign else value


def operand(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice([0, SIGN, POS_INF, NEG_INF, NAN, ONE, ONE | SIGN, 0x00800000, 0x7F7FFFFF, 0x00400000])
    if pick < 0.5:
        return (rng.getrandbits(1) << 31) | (rng.randint(100, 150) << 23) | rng.getrandbits(23)
    return rng.getrandbits(32)


def directed():
    """Hand-picked results: signs of zero, flush, overflow, NaN."""
    cases = [
        ("add +0 -0", fp32_add(0, SIGN), 0),
        ("add -0 -0", fp32_add(SIGN, SIGN), SIGN),
        ("add x -x", fp32_add(0x3F800001, 0xBF800001), 0),
        ("add inf -inf", fp32_add(POS_INF, NEG_INF), NAN),
        ("add denormal", fp32_add(0x00000001, 0x00000001), 0),
        ("sub flush", fp32_sub(0x00800001, 0x00800000), 0),
        ("mul -0", fp32_mul(SIGN, ONE), SIGN),
        ("mul 0 inf", fp32_mul(0, POS_INF), NAN),
        ("mul flush negative", fp32_mul(0x80800000, 0x3F000000), SIGN),
        ("mul round up to 2^-126", fp32_mul(0x3F7FFFFF, 0x00800001), 0x00800000),
        ("mul overflow", fp32_mul(0x7F000000, 0x40000000), POS_INF),
        ("fma -0 product plus -0", fp32_fma(SIGN, ONE, SIGN), SIGN),
        ("fma +0 product plus -0", fp32_fma(0, ONE, SIGN), 0),
        ("fma exact cancel", fp32_fma(ONE, ONE, ONE | SIGN), 0),
        ("fma inf - inf", fp32_fma(POS_INF, ONE, NEG_INF), NAN),
        ("fma single rounding", fp32_fma(0x3F800001, 0x3F800001, 0xBF800002), 0x28800000),
        ("div 1/0", fp32_div(ONE, 0), POS_INF),
        ("div 1/-0", fp32_div(ONE, SIGN), NEG_INF),
        ("div 1/denormal", fp32_div(ONE, 0x80000001), NEG_INF),
        ("div 0/0", fp32_div(0, 0), NAN),
        ("div 1/inf", fp32_div(ONE | SIGN, POS_INF), SIGN),
        ("div nan payload", fp32_div(0xFFC00001, ONE), NAN),
        ("div 1/max flushes", fp32_div(ONE, 0x7F7FFFFF), 0),
    ]
    failures = 0
    for name, got, want in cases:
        if got != want:
            print("FAIL %s: %08X, expected %08X" % (name, got, want))
            failures += 1
    checks = [
        ("-0 < +0", fp32_lt(SIGN, 0), False),
        ("-0 <= +0", fp32_le(SIGN, 0), True),
        ("denormal <= 0", fp32_le(0x00000001, 0), True),
        ("nan <= nan", fp32_le(NAN, NAN), False),
        ("-inf < -max", fp32_lt(NEG_INF, 0xFF7FFFFF), True),
    ]
    for name, got, want in checks:
        if got != want:
            print("FAIL %s: %s" % (name, got))
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=40000)
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    failures = directed()

    compared = 0
    operations = (("add", fp32_add, numpy.add), ("sub", fp32_sub, numpy.subtract),
                  ("mul", fp32_mul, numpy.multiply), ("div", fp32_div, numpy.divide))
    for _ in range(args.count):
        a = operand(rng)
        b = operand(rng)
        if any((bits >> 23) & 0xFF == 0 and bits & 0x7FFFFF for bits in (a, b)):
            continue
        for name, model, reference in operations:
            value = reference(host(a), host(b))
            if value != 0 and abs(float(value)) < 2.0 ** -125:
                continue
            compared += 1
            if model(a, b) != host_bits(value):
                failures += 1
                print("FAIL %s %08X %08X: %08X, host %08X" % (name, a, b, model(a, b), host_bits(value)))

    fused = 0
    for _ in range(args.count):
        a, b, c = operand(rng), operand(rng), operand(rng)
        if rng.random() < 0.3:
            c = fp32_mul(a, b) ^ SIGN
        if any(decode(bits)[0] in (INF, NOT_A_NUMBER) for bits in (a, b, c)):
            continue
        value = exact(a) * exact(b) + exact(c)
        result = fp32_fma(a, b, c)
        kind, sign, significand, exponent = decode(result)
        if value == 0 or kind != FINITE:
            continue
        fused += 1
        error = abs(exact(result) - value)
        ulp = Fraction(2) ** exponent
        if error > ulp / 2 or (error == ulp / 2 and significand & 1) or (exact(result) < 0) != (value < 0):
            failures += 1
            print("FAIL fma %08X %08X %08X: %08X" % (a, b, c, result))

    print("%d add/sub/mul/div results against the host, %d fma results against the exact value" % (compared, fused))
    if failures:
        print("FAILED (%d)" % failures)
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
