#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Vector files for the reduction testbench
# =============================================================================

import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

import sgr_model as model
from sgr_model import (OP_SUM, OP_MIN, OP_MAX, OP_AND, OP_OR, OP_XOR,
                       FMT_INT32, FMT_FP32, FMT_BF16, FMT_E4M3, FMT_E5M2,
                       RNE, RTZ, RDN, RUP)

RANDOM_SEED = 1
VIRUS_SEED  = 2
VIRUS_ROWS  = 256
SLICES      = 8

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"

# -----------------------------------------------------------------------------
# Line format
# -----------------------------------------------------------------------------


def vector_line(op, fmt, rmode, mask, operands, expected):
    header = f"{op:x}{fmt:x}{rmode:x}0{mask:02x}"
    body = "".join(f"{operands[c]:016x}" for c in reversed(range(model.CONTRIBUTORS)))
    return header + body + f"{expected:016x}"


def parse_line(line):
    word = int(line, 16)
    op = word >> 596 & 0xF
    fmt = word >> 592 & 0xF
    rmode = word >> 588 & 0xF
    zero = word >> 584 & 0xF
    mask = word >> 576 & 0xFF
    operands = [word >> (64 * c + 64) & (2**64 - 1) for c in range(model.CONTRIBUTORS)]
    expected = word & (2**64 - 1)
    return op, fmt, rmode, zero, mask, operands, expected


def row_lines(op, fmt, rmode, mask, shares):
    lines = []
    for operands in shares:
        expected = model.reduce(op, fmt, rmode, mask, operands)
        lines.append(vector_line(op, fmt, rmode, mask, operands, expected))
    return lines


# -----------------------------------------------------------------------------
# Directed cases
# -----------------------------------------------------------------------------


@dataclass(frozen=True)
class Case:
    name: str
    op: int
    fmt: int
    rmode: int
    operands: tuple
    expected: int
    mask: int

    def contributors(self):
        # Contributors outside the mask carry a value that would change the
        # result if it took part.
        poison = poison_element(self.op, self.fmt)
        values = iter(self.operands)
        return [next(values) if self.mask >> c & 1 else poison
                for c in range(model.CONTRIBUTORS)]


def poison_element(op, fmt):
    width = model.element_width(fmt)
    ones = (1 << width) - 1
    if op == OP_AND:
        return 0
    if op in (OP_OR, OP_XOR):
        return ones
    if fmt == FMT_INT32:
        return {OP_SUM: ones, OP_MIN: 0x80000000, OP_MAX: 0x7FFFFFFF}[op]
    if op == OP_SUM:
        return ones
    form = model.FLOAT_FORMATS[fmt]
    top = form.infinity if form.has_infinity else form.largest_finite
    return top | form.sign_bit if op == OP_MIN else top


DIRECTED = []


def case(name, op, fmt, operands, expected, rmode=RNE, mask=None):
    if mask is None:
        mask = (1 << len(operands)) - 1
    assert bin(mask).count("1") == len(operands)
    DIRECTED.append(Case(name, op, fmt, rmode, tuple(operands), expected, mask))


def every_mode(name, op, fmt, operands, expected, mask=None):
    for rmode in model.ROUND_MODES:
        case(name, op, fmt, operands, expected, rmode, mask)


def per_mode(name, op, fmt, operands, expected_by_mode):
    for rmode in model.ROUND_MODES:
        case(name, op, fmt, operands, expected_by_mode[rmode], rmode)


ONE      = 0x3F800000
TWO      = 0x40000000
THREE    = 0x40400000
NEG_ONE  = 0xBF800000
NEG_TWO  = 0xC0000000
MAX32    = 0x7F7FFFFF
INF32    = 0x7F800000
NEG_INF  = 0xFF800000
NAN32    = 0x7FC00000
NEG_ZERO = 0x80000000

# Eight largest significands, no wrap
every_mode("eight 1.5 fp32", OP_SUM, FMT_FP32, [0x3FC00000] * 8, 0x41400000)
every_mode("eight -1.5 fp32", OP_SUM, FMT_FP32, [0xBFC00000] * 8, 0xC1400000)
for fmt, operand, total in ((FMT_FP32, 0x3FFFFFFF, 0x417FFFFF),
                            (FMT_BF16, 0x3FFF, 0x417F),
                            (FMT_E4M3, 0x3F, 0x57),
                            (FMT_E5M2, 0x3F, 0x4B)):
    sign = model.FLOAT_FORMATS[fmt].sign_bit
    name = model.FORMAT_NAMES[fmt]
    every_mode(f"eight largest significands {name}", OP_SUM, fmt, [operand] * 8, total)
    every_mode(f"eight negative largest significands {name}", OP_SUM, fmt,
               [operand | sign] * 8, total | sign)
every_mode("eight largest subnormals fp32", OP_SUM, FMT_FP32, [0x007FFFFF] * 8, 0x01FFFFFE)

# Sticky bit
per_mode("1 + 2^-60 fp32", OP_SUM, FMT_FP32, [ONE, 0x21800000],
         {RNE: ONE, RTZ: ONE, RDN: ONE, RUP: 0x3F800001})
per_mode("-1 - 2^-60 fp32", OP_SUM, FMT_FP32, [NEG_ONE, 0xA1800000],
         {RNE: NEG_ONE, RTZ: NEG_ONE, RDN: 0xBF800001, RUP: NEG_ONE})
per_mode("1 - 2^-60 fp32", OP_SUM, FMT_FP32, [ONE, 0xA1800000],
         {RNE: ONE, RTZ: 0x3F7FFFFF, RDN: 0x3F7FFFFF, RUP: ONE})
per_mode("1 + min subnormal fp32", OP_SUM, FMT_FP32, [ONE, 0x00000001],
         {RNE: ONE, RTZ: ONE, RDN: ONE, RUP: 0x3F800001})

# In a 10-bit field with three guard bits, 1.0 aligns to 32 and each 2^-14
# leaves a sticky 1, so the field holds 39 (100111b). The three dropped bits
# 111b are above half (100b) and RNE would give 1.25 (0x3D). With six guard
# bits the field holds 263 and the dropped 000111b is below half (100000b).
per_mode("1 + 7 x 2^-14 e5m2", OP_SUM, FMT_E5M2, [0x3C] + [0x04] * 7,
         {RNE: 0x3C, RTZ: 0x3C, RDN: 0x3C, RUP: 0x3D})

# Ties
per_mode("1 + 2^-24 tie to even fp32", OP_SUM, FMT_FP32, [ONE, 0x33800000],
         {RNE: ONE, RTZ: ONE, RDN: ONE, RUP: 0x3F800001})
per_mode("(1 + 2^-23) + 2^-24 tie to odd fp32", OP_SUM, FMT_FP32, [0x3F800001, 0x33800000],
         {RNE: 0x3F800002, RTZ: 0x3F800001, RDN: 0x3F800001, RUP: 0x3F800002})
per_mode("1 + 2^-24 + 2^-70 above tie fp32", OP_SUM, FMT_FP32, [ONE, 0x33800000, 0x1C800000],
         {RNE: 0x3F800001, RTZ: ONE, RDN: ONE, RUP: 0x3F800001})
per_mode("1 + 2^-8 tie bf16", OP_SUM, FMT_BF16, [0x3F80, 0x3B80],
         {RNE: 0x3F80, RTZ: 0x3F80, RDN: 0x3F80, RUP: 0x3F81})

# Overflow
per_mode("eight max fp32", OP_SUM, FMT_FP32, [MAX32] * 8,
         {RNE: INF32, RTZ: MAX32, RDN: MAX32, RUP: INF32})
per_mode("eight -max fp32", OP_SUM, FMT_FP32, [MAX32 | NEG_ZERO] * 8,
         {RNE: NEG_INF, RTZ: 0xFF7FFFFF, RDN: NEG_INF, RUP: 0xFF7FFFFF})
per_mode("max + half ulp fp32", OP_SUM, FMT_FP32, [MAX32, 0x73000000],
         {RNE: INF32, RTZ: MAX32, RDN: MAX32, RUP: INF32})
per_mode("max + quarter ulp fp32", OP_SUM, FMT_FP32, [MAX32, 0x72800000],
         {RNE: MAX32, RTZ: MAX32, RDN: MAX32, RUP: INF32})
per_mode("eight max bf16", OP_SUM, FMT_BF16, [0x7F7F] * 8,
         {RNE: 0x7F80, RTZ: 0x7F7F, RDN: 0x7F7F, RUP: 0x7F80})
per_mode("eight -max bf16", OP_SUM, FMT_BF16, [0xFF7F] * 8,
         {RNE: 0xFF80, RTZ: 0xFF7F, RDN: 0xFF80, RUP: 0xFF7F})
per_mode("eight max e5m2", OP_SUM, FMT_E5M2, [0x7B] * 8,
         {RNE: 0x7C, RTZ: 0x7B, RDN: 0x7B, RUP: 0x7C})
per_mode("eight -max e5m2", OP_SUM, FMT_E5M2, [0xFB] * 8,
         {RNE: 0xFC, RTZ: 0xFB, RDN: 0xFC, RUP: 0xFB})

# E4M3 saturation and NaN
every_mode("eight 448 e4m3", OP_SUM, FMT_E4M3, [0x7E] * 8, 0x7E)
every_mode("eight -448 e4m3", OP_SUM, FMT_E4M3, [0xFE] * 8, 0xFE)
every_mode("448 + 32 = 480 saturates e4m3", OP_SUM, FMT_E4M3, [0x7E, 0x60], 0x7E)
every_mode("-448 - 32 saturates e4m3", OP_SUM, FMT_E4M3, [0xFE, 0xE0], 0xFE)
every_mode("448 + 16 e4m3", OP_SUM, FMT_E4M3, [0x7E, 0x58], 0x7E)
every_mode("256 + 256 e4m3", OP_SUM, FMT_E4M3, [0x78, 0x78], 0x7E)
every_mode("nan + 1 e4m3", OP_SUM, FMT_E4M3, [0x7F, 0x38], 0x7F)
every_mode("negative nan e4m3", OP_SUM, FMT_E4M3, [0xFF, 0x7E], 0x7F)

# NaN and infinity
every_mode("inf + 1 fp32", OP_SUM, FMT_FP32, [INF32, ONE], INF32)
every_mode("inf + max fp32", OP_SUM, FMT_FP32, [INF32, MAX32], INF32)
every_mode("inf - inf fp32", OP_SUM, FMT_FP32, [INF32, NEG_INF], NAN32)
every_mode("-inf - inf + max fp32", OP_SUM, FMT_FP32, [NEG_INF, NEG_INF, MAX32], NEG_INF)
every_mode("signalling nan fp32", OP_SUM, FMT_FP32, [0x7F800001, ONE], NAN32)
every_mode("negative nan fp32", OP_SUM, FMT_FP32, [0xFFC00001, ONE], NAN32)
every_mode("nan + inf fp32", OP_SUM, FMT_FP32, [NAN32, INF32], NAN32)
every_mode("inf + max bf16", OP_SUM, FMT_BF16, [0x7F80, 0x7F7F], 0x7F80)
every_mode("negative nan bf16", OP_SUM, FMT_BF16, [0xFF81, 0x3F80], 0x7FC0)
every_mode("inf - inf e5m2", OP_SUM, FMT_E5M2, [0x7C, 0xFC], 0x7E)
every_mode("nan + 1 e5m2", OP_SUM, FMT_E5M2, [0x7D, 0x3C], 0x7E)
every_mode("-inf + 1 e5m2", OP_SUM, FMT_E5M2, [0xFC, 0x3C], 0xFC)

# Signed zero
every_mode("+0 + +0 fp32", OP_SUM, FMT_FP32, [0, 0], 0)
every_mode("-0 + -0 fp32", OP_SUM, FMT_FP32, [NEG_ZERO, NEG_ZERO], NEG_ZERO)
every_mode("single -0 fp32", OP_SUM, FMT_FP32, [NEG_ZERO], NEG_ZERO)
every_mode("-0 + 1 fp32", OP_SUM, FMT_FP32, [NEG_ZERO, ONE], ONE)
per_mode("+0 + -0 fp32", OP_SUM, FMT_FP32, [0, NEG_ZERO],
         {RNE: 0, RTZ: 0, RDN: NEG_ZERO, RUP: 0})
per_mode("1 - 1 fp32", OP_SUM, FMT_FP32, [ONE, NEG_ONE],
         {RNE: 0, RTZ: 0, RDN: NEG_ZERO, RUP: 0})
per_mode("four 1 and four -1 fp32", OP_SUM, FMT_FP32, [ONE, NEG_ONE] * 4,
         {RNE: 0, RTZ: 0, RDN: NEG_ZERO, RUP: 0})
every_mode("-0 + -0 bf16", OP_SUM, FMT_BF16, [0x8000, 0x8000], 0x8000)
every_mode("-0 + -0 e4m3", OP_SUM, FMT_E4M3, [0x80, 0x80], 0x80)
per_mode("448 - 448 e4m3", OP_SUM, FMT_E4M3, [0x7E, 0xFE],
         {RNE: 0x00, RTZ: 0x00, RDN: 0x80, RUP: 0x00})
per_mode("+0 + -0 e5m2", OP_SUM, FMT_E5M2, [0x00, 0x80],
         {RNE: 0x00, RTZ: 0x00, RDN: 0x80, RUP: 0x00})

# Subnormal operands and results
every_mode("min subnormal x 2 fp32", OP_SUM, FMT_FP32, [0x00000001, 0x00000001], 0x00000002)
every_mode("-min subnormal x 2 fp32", OP_SUM, FMT_FP32, [0x80000001, 0x80000001], 0x80000002)
every_mode("max subnormal + min subnormal fp32", OP_SUM, FMT_FP32,
           [0x007FFFFF, 0x00000001], 0x00800000)
every_mode("normal - normal to subnormal fp32", OP_SUM, FMT_FP32,
           [0x00800001, 0x80800000], 0x00000001)
every_mode("min subnormal x 2 bf16", OP_SUM, FMT_BF16, [0x0001, 0x0001], 0x0002)
every_mode("subnormals to min normal e4m3", OP_SUM, FMT_E4M3, [0x07, 0x01], 0x08)
every_mode("subnormals e4m3", OP_SUM, FMT_E4M3, [0x01, 0x01], 0x02)
every_mode("subnormals to min normal e5m2", OP_SUM, FMT_E5M2, [0x03, 0x01], 0x04)
every_mode("normal - normal to subnormal e5m2", OP_SUM, FMT_E5M2, [0x05, 0x84], 0x01)

# Cancellation exposes a sticky bit. The field result is kept: the sum of
# 1, -1 and 2^-60 gives 2^-47, one field LSB, and 2^-50 - 2^-51 after
# 1 - 1 gives zero.
every_mode("1 - 1 + 2^-60 fp32", OP_SUM, FMT_FP32, [ONE, NEG_ONE, 0x21800000], 0x28000000)
per_mode("1 - 1 + 2^-50 - 2^-51 fp32", OP_SUM, FMT_FP32,
         [ONE, NEG_ONE, 0x26800000, 0xA6000000],
         {RNE: 0, RTZ: 0, RDN: NEG_ZERO, RUP: 0})

# FP min and max
case("min nan 1 -2 fp32", OP_MIN, FMT_FP32, [NAN32, ONE, NEG_TWO], NEG_TWO)
case("max nan 1 -2 fp32", OP_MAX, FMT_FP32, [NAN32, ONE, NEG_TWO], ONE)
case("min -0 +0 fp32", OP_MIN, FMT_FP32, [NEG_ZERO, 0], NEG_ZERO)
case("min +0 -0 fp32", OP_MIN, FMT_FP32, [0, NEG_ZERO], NEG_ZERO)
case("max -0 +0 fp32", OP_MAX, FMT_FP32, [NEG_ZERO, 0], 0)
case("max +0 -0 fp32", OP_MAX, FMT_FP32, [0, NEG_ZERO], 0, RUP)
case("min all nan fp32", OP_MIN, FMT_FP32, [0xFFC00001, 0x7F800001], NAN32)
case("max all nan fp32", OP_MAX, FMT_FP32, [0x7F800001, 0xFFC00001], NAN32, RDN)
case("min subnormals fp32", OP_MIN, FMT_FP32, [0x00000002, 0x00000001], 0x00000001)
case("max negative subnormals fp32", OP_MAX, FMT_FP32, [0x80000002, 0x80000001], 0x80000001)
case("max inf nan fp32", OP_MAX, FMT_FP32, [INF32, NAN32], INF32)
case("min -inf 1 fp32", OP_MIN, FMT_FP32, [ONE, NEG_INF], NEG_INF, RTZ)
case("min -0 +0 bf16", OP_MIN, FMT_BF16, [0x0000, 0x8000], 0x8000)
case("max nan 1 bf16", OP_MAX, FMT_BF16, [0x7FC1, 0x3F80], 0x3F80)
case("min nan -448 e4m3", OP_MIN, FMT_E4M3, [0x7F, 0xFE], 0xFE)
case("max negative nan 448 e4m3", OP_MAX, FMT_E4M3, [0xFF, 0x7E], 0x7E)
case("min all nan e4m3", OP_MIN, FMT_E4M3, [0xFF, 0x7F], 0x7F)
case("max nan -inf e5m2", OP_MAX, FMT_E5M2, [0x7D, 0xFC], 0xFC)
case("min inf nan e5m2", OP_MIN, FMT_E5M2, [0x7C, 0xFF], 0x7C)
case("max -0 +0 e5m2", OP_MAX, FMT_E5M2, [0x80, 0x00, 0x80], 0x00)
case("min of eight fp32", OP_MIN, FMT_FP32,
     [ONE, TWO, 0x3F000000, THREE, 0xBE800000, 0x3E800000, NEG_ONE, 0x00000001], NEG_ONE)

# INT32
case("sum wraps up int32", OP_SUM, FMT_INT32, [0x7FFFFFFF, 0x00000001], 0x80000000)
case("sum wraps down int32", OP_SUM, FMT_INT32, [0x80000000, 0xFFFFFFFF], 0x7FFFFFFF, RUP)
case("eight max int32", OP_SUM, FMT_INT32, [0x7FFFFFFF] * 8, 0xFFFFFFF8)
case("5 - 3 int32", OP_SUM, FMT_INT32, [0x00000005, 0xFFFFFFFD], 0x00000002, RDN)
case("min signed int32", OP_MIN, FMT_INT32, [0x7FFFFFFF, 0x80000000], 0x80000000)
case("max signed int32", OP_MAX, FMT_INT32, [0x7FFFFFFF, 0x80000000], 0x7FFFFFFF)
case("min -1 0 int32", OP_MIN, FMT_INT32, [0x00000000, 0xFFFFFFFF], 0xFFFFFFFF)
case("max -1 0 int32", OP_MAX, FMT_INT32, [0xFFFFFFFF, 0x00000000], 0x00000000, RTZ)

# Bitwise, format ignored
case("and int32", OP_AND, FMT_INT32, [0xF0F0F0F0, 0xFF00FF00], 0xF000F000)
case("or nan pattern fp32", OP_OR, FMT_FP32, [0x7F800001, 0x00000002], 0x7F800003)
case("xor bf16", OP_XOR, FMT_BF16, [0x7FC0, 0x7FC0, 0x0001], 0x0001, RUP)
case("and e4m3", OP_AND, FMT_E4M3, [0xFF, 0x7F, 0x3C], 0x3C)
case("or e5m2", OP_OR, FMT_E5M2, [0x80, 0x01], 0x81)
case("xor of eight e4m3", OP_XOR, FMT_E4M3, [1, 2, 4, 8, 16, 32, 64, 128], 0xFF)

# Masked-out contributors
every_mode("mask 0x81 1 + 2 fp32", OP_SUM, FMT_FP32, [ONE, TWO], THREE, mask=0x81)
every_mode("mask 0x40 -0 fp32", OP_SUM, FMT_FP32, [NEG_ZERO], NEG_ZERO, mask=0x40)
case("mask 0x24 min fp32", OP_MIN, FMT_FP32, [TWO, ONE], ONE, mask=0x24)
case("mask 0x18 max e5m2", OP_MAX, FMT_E5M2, [0x3C, 0xBC], 0x3C, mask=0x18)
case("mask 0x10 max int32", OP_MAX, FMT_INT32, [0x80000000], 0x80000000, mask=0x10)
case("mask 0x06 sum int32", OP_SUM, FMT_INT32, [0x00000003, 0x00000004], 0x00000007, mask=0x06)
case("mask 0x0c and e4m3", OP_AND, FMT_E4M3, [0xFF, 0x0F], 0x0F, mask=0x0C)
case("mask 0xf0 xor fp32", OP_XOR, FMT_FP32, [1, 2, 4, 8], 0x0000000F, mask=0xF0)
case("mask 0x80 or bf16", OP_OR, FMT_BF16, [0x1234], 0x1234, mask=0x80)


def directed_rows():
    groups = {}
    for item in DIRECTED:
        groups.setdefault((item.op, item.fmt, item.rmode, item.mask), []).append(item)

    rows = []
    for (op, fmt, rmode, mask), items in groups.items():
        per_share = 64 // model.element_width(fmt)
        per_row = per_share * SLICES
        for start in range(0, len(items), per_row):
            # Fill the row by repeating its own cases
            chunk = items[start:start + per_row]
            slots = [chunk[k % len(chunk)] for k in range(per_row)]
            shares = []
            for s in range(SLICES):
                chosen = slots[s * per_share:(s + 1) * per_share]
                lanes = [item.contributors() for item in chosen]
                shares.append([model.join_elements(fmt, [lane[c] for lane in lanes])
                               for c in range(model.CONTRIBUTORS)])
            names = list(dict.fromkeys(item.name for item in chunk))
            rows.append(((op, fmt, rmode, mask), shares, names))
    return rows


def check_directed():
    failures = []
    for item in DIRECTED:
        got = model.reduce_element(item.op, item.fmt, item.rmode, list(item.operands))
        if got != item.expected:
            failures.append(f"{item.name} {model.ROUND_NAMES[item.rmode]}: "
                            f"model {got:#x}, expected {item.expected:#x}")
    return failures


# -----------------------------------------------------------------------------
# Random element values
# -----------------------------------------------------------------------------


def float_bits(form, sign, exponent, fraction):
    return (sign << (form.width - 1)) | (exponent << form.fraction_bits) | fraction


def top_exponent(form):
    return form.exponent_ones if not form.has_infinity else form.exponent_ones - 1


def random_normal(rng, form, sign, low, high):
    exponent = rng.randint(max(low, 1), min(high, top_exponent(form)))
    fraction = rng.getrandbits(form.fraction_bits)
    bits = float_bits(form, sign, exponent, fraction)
    if form.is_nan(bits):
        bits -= 1
    return bits


def special_value(rng, form):
    sign = rng.getrandbits(1) << (form.width - 1)
    choice = rng.randrange(12)
    if choice == 0:
        nan_fraction = (rng.randrange(1, form.fraction_ones + 1)
                        if form.has_infinity else form.fraction_ones)
        return sign | (form.exponent_ones << form.fraction_bits) | nan_fraction
    if choice in (1, 2):
        return sign | (form.infinity if form.has_infinity else form.largest_finite)
    if choice in (3, 4, 5):
        return sign
    if choice == 6:
        return sign | form.largest_finite
    if choice == 7:
        return sign | 1
    if choice == 8:
        return sign | (1 << form.fraction_bits)
    if choice == 9:
        return sign | rng.randrange(1, 1 << form.fraction_bits)
    return random_normal(rng, form, sign >> (form.width - 1), 1, top_exponent(form))


def float_lane(rng, fmt, category):
    form = model.FLOAT_FORMATS[fmt]
    top = top_exponent(form)
    count = model.CONTRIBUTORS
    base = rng.randint(1, max(1, top - 4))

    if category == "same_sign":
        sign = rng.getrandbits(1)
        return [random_normal(rng, form, sign, base, base + 3) for _ in range(count)]
    if category == "mixed_sign":
        return [random_normal(rng, form, rng.getrandbits(1), base, base + 3)
                for _ in range(count)]
    if category == "cancel":
        anchor = random_normal(rng, form, 0, 2, top)
        values = []
        for c in range(count):
            magnitude = anchor + rng.randint(-3, 3)
            magnitude = min(max(magnitude, 1), form.largest_finite)
            values.append(magnitude | (form.sign_bit if c % 2 else 0))
        rng.shuffle(values)
        return values
    if category == "spread":
        return [random_normal(rng, form, rng.getrandbits(1), 1, top) for _ in range(count)]
    if category == "subnormal":
        values = []
        for _ in range(count):
            sign = rng.getrandbits(1)
            exponent = rng.choice((0, 0, 0, 1, 2))
            values.append(float_bits(form, sign, exponent, rng.getrandbits(form.fraction_bits)))
        return values
    if category == "special":
        return [special_value(rng, form) if rng.random() < 0.4
                else random_normal(rng, form, rng.getrandbits(1), base, base + 3)
                for _ in range(count)]
    if category == "overflow":
        sign = rng.getrandbits(1)
        return [random_normal(rng, form, sign, top - 2, top) for _ in range(count)]
    raise ValueError(category)


INT_EDGES = (0x00000000, 0x00000001, 0xFFFFFFFF, 0x7FFFFFFF, 0x80000000, 0x80000001, 0x7FFFFFFE)


def int_lane(rng):
    values = []
    for _ in range(model.CONTRIBUTORS):
        pick = rng.randrange(4)
        if pick == 0:
            values.append(rng.choice(INT_EDGES))
        elif pick == 1:
            values.append(rng.randint(-1000, 1000) & 0xFFFFFFFF)
        else:
            values.append(rng.getrandbits(32))
    return values


def random_share(rng, op, fmt, category):
    if op in (OP_AND, OP_OR, OP_XOR):
        return [rng.getrandbits(64) for _ in range(model.CONTRIBUTORS)]
    lanes = []
    for _ in range(64 // model.element_width(fmt)):
        lanes.append(int_lane(rng) if fmt == FMT_INT32 else float_lane(rng, fmt, category))
    return [model.join_elements(fmt, [lane[c] for lane in lanes])
            for c in range(model.CONTRIBUTORS)]


def random_mask(rng, row):
    if row % 3 == 0:
        return 0xFF
    return rng.randrange(1, 256)


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

SUM_CATEGORIES = ("same_sign", "mixed_sign", "cancel", "spread", "subnormal",
                  "special", "overflow", "same_sign", "mixed_sign", "cancel")
MIN_MAX_CATEGORIES = ("special", "spread")


def random_plan():
    plan = []
    for fmt in model.FORMATS:
        for rmode in model.ROUND_MODES:
            if fmt == FMT_INT32:
                plan += [(OP_SUM, fmt, rmode, "int")] * 4
            else:
                plan += [(OP_SUM, fmt, rmode, category) for category in SUM_CATEGORIES]
            for op in (OP_MIN, OP_MAX):
                plan += [(op, fmt, rmode, category) for category in MIN_MAX_CATEGORIES]
            for op in (OP_AND, OP_OR, OP_XOR):
                plan.append((op, fmt, rmode, "bits"))
    return plan


def header(title, seed):
    return [f"// {title}",
            f"// generator: model/gen_cases.py, seed {seed}",
            "// word: op[599:596] fmt[595:592] rmode[591:588] mask[583:576]"
            " operand c[64c+127:64c+64] expected[63:0]",
            "// eight lines per row, line 8r+s is slice s"]


def random_text():
    rng = random.Random(RANDOM_SEED)
    lines = header("random rows, every op, format and rounding mode", RANDOM_SEED)
    for row, (op, fmt, rmode, category) in enumerate(random_plan()):
        mask = random_mask(rng, row)
        shares = [random_share(rng, op, fmt, category) for _ in range(SLICES)]
        lines += row_lines(op, fmt, rmode, mask, shares)
    return "\n".join(lines) + "\n"


def directed_text():
    failures = check_directed()
    if failures:
        raise AssertionError("directed cases disagree with the model:\n" + "\n".join(failures))
    lines = header("directed corner cases", "none (fixed table)")
    rows = directed_rows()
    for row, ((op, fmt, rmode, mask), _, names) in enumerate(rows):
        settings = (f"{model.OP_NAMES[op]} {model.FORMAT_NAMES[fmt]} "
                    f"{model.ROUND_NAMES[rmode]} mask {mask:02x}")
        lines.append(f"// row {row} ({settings}): " + "; ".join(names))
    for (op, fmt, rmode, mask), shares, _ in rows:
        lines += row_lines(op, fmt, rmode, mask, shares)
    return "\n".join(lines) + "\n"


def virus_text():
    rng = random.Random(VIRUS_SEED)
    form = model.FLOAT_FORMATS[FMT_FP32]
    lines = header("power-virus rows, fp32 sum rne, mask 0xff, alternating signs", VIRUS_SEED)
    for row in range(VIRUS_ROWS):
        shares = []
        for _ in range(SLICES):
            operands = []
            for c in range(model.CONTRIBUTORS):
                sign = (c + row) % 2
                elements = [random_normal(rng, form, sign, 119, 134) for _ in range(2)]
                operands.append(model.join_elements(FMT_FP32, elements))
            shares.append(operands)
        lines += row_lines(OP_SUM, FMT_FP32, RNE, 0xFF, shares)
    return "\n".join(lines) + "\n"


GENERATORS = {"random.hex": random_text, "directed.hex": directed_text, "virus.hex": virus_text}


def main():
    parser = argparse.ArgumentParser(description="Write the reduction vector files.")
    parser.add_argument("--out", type=Path, default=CASE_DIRECTORY)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, generate in GENERATORS.items():
        text = generate()
        path = arguments.out / name
        path.write_text(text)
        rows = sum(1 for line in text.splitlines() if not line.startswith("//")) // SLICES
        print(f"{path}: {rows} rows, {len(text.encode())} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
