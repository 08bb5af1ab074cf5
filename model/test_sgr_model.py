# =============================================================================
# test_sgr_model.py
# Tests of the reference model and vectors
# =============================================================================

import dataclasses
import functools
import random
import struct
from fractions import Fraction

import pytest

import gen_cases
import sgr_model as model
from sgr_model import (OP_SUM, OP_MIN, OP_MAX, OP_AND, OP_OR, OP_XOR,
                       FMT_INT32, FMT_FP32, FMT_BF16, FMT_E4M3, FMT_E5M2,
                       RNE, RTZ, RDN, RUP)

# -----------------------------------------------------------------------------
# Correctly rounded reference
# -----------------------------------------------------------------------------


@functools.lru_cache(maxsize=None)
def exact_value(fmt, bits):
    form = model.FLOAT_FORMATS[fmt]
    sign, exponent, fraction = form.split(bits)
    if exponent == 0:
        magnitude = Fraction(fraction, 1 << form.fraction_bits) * Fraction(2) ** (1 - form.bias)
    else:
        significand = (1 << form.fraction_bits) | fraction
        scale = Fraction(2) ** (exponent - form.bias)
        magnitude = Fraction(significand, 1 << form.fraction_bits) * scale
    return -magnitude if sign else magnitude


def round_exact(fmt, rmode, value):
    form = model.FLOAT_FORMATS[fmt]
    M = form.fraction_bits
    negative = value < 0
    magnitude = -value if negative else value

    numerator = magnitude.numerator
    denominator = magnitude.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        below = numerator < denominator << exponent
    else:
        below = numerator << -exponent < denominator
    if below:
        exponent -= 1
    exponent = max(exponent, 1 - form.bias)

    # Scale so that the kept bits form the integer part
    shift = exponent - M
    if shift >= 0:
        denominator <<= shift
    else:
        numerator <<= -shift
    quotient, rest = divmod(numerator, denominator)
    if rmode == RNE:
        up = 2 * rest > denominator or (2 * rest == denominator and quotient % 2 == 1)
    elif rmode == RTZ:
        up = False
    elif rmode == RDN:
        up = negative and rest > 0
    else:
        up = not negative and rest > 0
    quotient += int(up)
    if quotient == 2 << M:
        quotient //= 2
        exponent += 1

    if quotient >= 1 << M:
        encoded = ((exponent + form.bias) << M) | (quotient - (1 << M))
    else:
        encoded = quotient
    sign = form.sign_bit if negative else 0
    if encoded > form.largest_finite:
        if not form.has_infinity:
            return sign | form.largest_finite
        if rmode == RNE or (rmode == RDN and negative) or (rmode == RUP and not negative):
            return sign | form.infinity
        return sign | form.largest_finite
    return sign | encoded


def reference_sum(fmt, rmode, elements):
    form = model.FLOAT_FORMATS[fmt]
    if any(form.is_nan(x) for x in elements):
        return form.canonical_nan
    infinities = {x for x in elements if form.is_infinity(x)}
    if len(infinities) > 1:
        return form.canonical_nan
    if infinities:
        return infinities.pop()
    total = sum(exact_value(fmt, x) for x in elements)
    if total != 0:
        return round_exact(fmt, rmode, total)
    if all(x == form.sign_bit for x in elements):
        return form.sign_bit
    if all(x == 0 for x in elements):
        return 0
    return form.sign_bit if rmode == RDN else 0


FLOAT32 = model.FLOAT_FORMATS[FMT_FP32]


def random_finite(rng, fmt, exponent=None):
    form = model.FLOAT_FORMATS[fmt]
    while True:
        if exponent is None:
            field = rng.randrange(form.exponent_ones + 1)
        else:
            field = exponent
        bits = ((rng.getrandbits(1) << (form.width - 1))
                | (field << form.fraction_bits)
                | rng.getrandbits(form.fraction_bits))
        if not form.is_nan(bits) and not form.is_infinity(bits):
            return bits


def all_bits(fmt):
    return range(1 << model.element_width(fmt))


# -----------------------------------------------------------------------------
# Directed cases
# -----------------------------------------------------------------------------


@pytest.mark.parametrize("item", gen_cases.DIRECTED,
                         ids=lambda item: f"{item.name} {model.ROUND_NAMES[item.rmode]}")
def test_directed(item):
    assert model.reduce_element(item.op, item.fmt, item.rmode, list(item.operands)) == item.expected


@pytest.mark.parametrize("item", gen_cases.DIRECTED,
                         ids=lambda item: f"{item.name} {model.ROUND_NAMES[item.rmode]}")
def test_directed_row(item):
    fmt = item.fmt
    operands = [model.join_elements(fmt, [x] * (64 // model.element_width(fmt)))
                for x in item.contributors()]
    expected = model.join_elements(fmt, [item.expected] * (64 // model.element_width(fmt)))
    assert model.reduce(item.op, fmt, item.rmode, item.mask, operands) == expected


def test_large_significands_every_format_and_mode():
    covered = {(item.fmt, item.rmode) for item in gen_cases.DIRECTED
               if item.name.startswith("eight largest significands")}
    negative = {(item.fmt, item.rmode) for item in gen_cases.DIRECTED
                if item.name.startswith("eight negative largest significands")}
    wanted = {(fmt, rmode) for fmt in model.FP_FORMATS for rmode in model.ROUND_MODES}
    assert covered == wanted
    assert negative == wanted


def test_three_guard_bits_would_round_up():
    narrow = dataclasses.replace(model.FLOAT_FORMATS[FMT_E5M2], guard_bits=3)
    operands = [0x3C] + [0x04] * 7
    assert model.fp_sum_in_format(narrow, RNE, operands) == 0x3D
    assert model.fp_sum(FMT_E5M2, RNE, operands) == 0x3C


@pytest.mark.parametrize("fmt", model.FP_FORMATS)
def test_seven_sticky_bits_stay_below_half(fmt):
    form = model.FLOAT_FORMATS[fmt]
    assert 2 ** form.guard_bits > 14
    assert form.field_width == 4 + form.precision + form.guard_bits


@pytest.mark.parametrize("fmt", model.FP_FORMATS)
def test_field_holds_eight_largest(fmt):
    form = model.FLOAT_FORMATS[fmt]
    largest = (1 << (form.precision + form.guard_bits)) - 1
    assert 8 * largest < 1 << (form.field_width - 1)


@pytest.mark.parametrize("fmt", [FMT_FP32, FMT_BF16, FMT_E5M2])
@pytest.mark.parametrize("rmode", model.ROUND_MODES)
def test_overflow_against_reference(fmt, rmode):
    form = model.FLOAT_FORMATS[fmt]
    for sign in (0, form.sign_bit):
        operands = [form.largest_finite | sign] * 8
        assert model.fp_sum(fmt, rmode, operands) == reference_sum(fmt, rmode, operands)


# -----------------------------------------------------------------------------
# Row packing and mask
# -----------------------------------------------------------------------------


def test_element_layout_fp8():
    operands = [0] * 8
    operands[0] = 0x3C00000000000000
    operands[1] = 0x0000000000000038
    result = model.reduce(OP_SUM, FMT_E4M3, RNE, 0x03, operands)
    assert result == 0x3C00000000000038


def test_int32_elements_do_not_carry():
    operands = [0x00000000FFFFFFFF, 0x0000000000000001] + [0] * 6
    assert model.reduce(OP_SUM, FMT_INT32, RNE, 0x03, operands) == 0


def test_bitwise_ignores_format():
    rng = random.Random(3)
    for _ in range(200):
        operands = [rng.getrandbits(64) for _ in range(8)]
        mask = rng.randrange(1, 256)
        for op in (OP_AND, OP_OR, OP_XOR):
            results = {model.reduce(op, fmt, rng.choice(model.ROUND_MODES), mask, operands)
                       for fmt in model.FORMATS}
            assert len(results) == 1


def test_bitwise_words():
    operands = [0xFFFF0000FFFF0000, 0xFF00FF00FF00FF00, 0xF0F0F0F0F0F0F0F0] + [0] * 5
    assert model.reduce(OP_AND, FMT_BF16, RNE, 0x07, operands) == 0xF0000000F0000000
    assert model.reduce(OP_OR, FMT_BF16, RNE, 0x07, operands) == 0xFFFFFFF0FFFFFFF0
    assert model.reduce(OP_XOR, FMT_BF16, RNE, 0x07, operands) == 0xF00F0FF0F00F0FF0


def test_masked_out_contributors_ignored():
    rng = random.Random(5)
    for _ in range(300):
        op = rng.choice(model.OPS)
        fmt = rng.choice(model.FORMATS)
        rmode = rng.choice(model.ROUND_MODES)
        mask = rng.randrange(1, 255)
        operands = [rng.getrandbits(64) for _ in range(8)]
        other = [x if mask >> c & 1 else rng.getrandbits(64) for c, x in enumerate(operands)]
        expected = model.reduce(op, fmt, rmode, mask, operands)
        assert model.reduce(op, fmt, rmode, mask, other) == expected


@pytest.mark.parametrize("op, fmt, mask", [(6, FMT_FP32, 0xFF), (7, FMT_FP32, 0xFF),
                                           (OP_SUM, 5, 0xFF), (OP_SUM, 7, 0xFF),
                                           (OP_SUM, FMT_FP32, 0)])
def test_disabled_settings_rejected(op, fmt, mask):
    with pytest.raises(ValueError):
        model.reduce(op, fmt, RNE, mask, [0] * 8)


# -----------------------------------------------------------------------------
# Two-operand sums against correct rounding
# -----------------------------------------------------------------------------


def assert_pair(fmt, rmode, first, second):
    expected = reference_sum(fmt, rmode, [first, second])
    assert model.fp_sum(fmt, rmode, [first, second]) == expected
    assert model.fp_sum(fmt, rmode, [second, first]) == expected


@pytest.mark.parametrize("fmt", [FMT_FP32, FMT_BF16])
def test_two_operand_random(fmt):
    form = model.FLOAT_FORMATS[fmt]
    rng = random.Random(11 + fmt)
    reach = form.precision + form.guard_bits + 6
    for trial in range(6000):
        first = random_finite(rng, fmt)
        _, exponent, _ = form.split(first)
        if trial % 2:
            # Second exponent at a chosen distance below the first
            distance = rng.randrange(reach)
            second = random_finite(rng, fmt, max(exponent - distance, 0))
        else:
            second = random_finite(rng, fmt)
        rmode = model.ROUND_MODES[trial % 4]
        assert_pair(fmt, rmode, first, second)


@pytest.mark.parametrize("fmt", [FMT_FP32, FMT_BF16])
@pytest.mark.parametrize("rmode", model.ROUND_MODES)
def test_two_operand_every_distance(fmt, rmode):
    form = model.FLOAT_FORMATS[fmt]
    rng = random.Random(17)
    top = form.exponent_ones - 1
    for distance in range(form.precision + form.guard_bits + 4):
        for _ in range(40):
            upper = rng.randrange(distance + 1, top + 1)
            first = random_finite(rng, fmt, upper)
            second = random_finite(rng, fmt, upper - distance)
            assert_pair(fmt, rmode, first, second)


def test_reference_agrees_with_host_float():
    # Sums of two FP32 values less than 29 binades apart are exact in a double,
    # and the host's conversion to single rounds to nearest even.
    rng = random.Random(13)
    for _ in range(5000):
        first = random_finite(rng, FMT_FP32)
        exponent = FLOAT32.split(first)[1]
        second = random_finite(rng, FMT_FP32, max(exponent - rng.randrange(29), 0))
        pair = [struct.unpack("<f", x.to_bytes(4, "little"))[0] for x in (first, second)]
        total = pair[0] + pair[1]
        if total == 0:
            continue
        try:
            host = int.from_bytes(struct.pack("<f", total), "little")
        except OverflowError:
            host = FLOAT32.infinity | (FLOAT32.sign_bit if total < 0 else 0)
        assert reference_sum(FMT_FP32, RNE, [first, second]) == host
        assert model.fp_sum(FMT_FP32, RNE, [first, second]) == host


def test_two_operand_near_ties():
    # 1.0 plus values just below, at and above half an ulp, far below the field
    for fmt in (FMT_FP32, FMT_BF16):
        form = model.FLOAT_FORMATS[fmt]
        one = form.bias << form.fraction_bits
        half_ulp = (form.bias - form.precision) << form.fraction_bits
        for first in (one, one + 1, one | form.sign_bit):
            for second in (half_ulp - 1, half_ulp, half_ulp + 1, 1, form.sign_bit | half_ulp):
                for rmode in model.ROUND_MODES:
                    operands = [first, second]
                    assert model.fp_sum(fmt, rmode, operands) == reference_sum(fmt, rmode, operands)


@pytest.mark.parametrize("fmt", [FMT_E4M3, FMT_E5M2])
def test_two_operand_exhaustive_fp8(fmt):
    form = model.FLOAT_FORMATS[fmt]
    finite = [x for x in all_bits(fmt) if not form.is_nan(x) and not form.is_infinity(x)]
    for index, first in enumerate(finite):
        for second in finite[index:]:
            for rmode in model.ROUND_MODES:
                assert_pair(fmt, rmode, first, second)


# -----------------------------------------------------------------------------
# Sums of up to eight operands
# -----------------------------------------------------------------------------


@pytest.mark.parametrize("fmt", model.FP_FORMATS)
def test_no_bits_lost_is_correctly_rounded(fmt):
    form = model.FLOAT_FORMATS[fmt]
    rng = random.Random(23 + fmt)
    top = form.exponent_ones if not form.has_infinity else form.exponent_ones - 1
    for trial in range(3000):
        count = rng.randint(1, 8)
        upper = rng.randint(1, top)
        lower = max(upper - form.guard_bits, 0)
        operands = [random_finite(rng, fmt, rng.randint(lower, upper)) for _ in range(count)]
        rmode = model.ROUND_MODES[trial % 4]
        assert model.fp_sum(fmt, rmode, operands) == reference_sum(fmt, rmode, operands)


def test_sticky_cancellation_differs_from_correct_rounding():
    operands = [0x3F800000, 0xBF800000, 0x21800000]
    assert reference_sum(FMT_FP32, RNE, operands) == 0x21800000
    assert model.fp_sum(FMT_FP32, RNE, operands) == 0x28000000

    operands = [0x3F800000, 0xBF800000, 0x26800000, 0xA6000000]
    assert reference_sum(FMT_FP32, RNE, operands) == 0x26000000
    assert model.fp_sum(FMT_FP32, RNE, operands) == 0


def significand(form, bits):
    _, exponent, fraction = form.split(bits)
    return ((1 << form.fraction_bits) if exponent else 0) | fraction


@pytest.mark.parametrize("fmt", model.FP_FORMATS)
def test_error_bound_with_lost_bits(fmt):
    # Every operand that loses bits is off by less than one field LSB, and the
    # rounding adds at most one ulp of the result.
    form = model.FLOAT_FORMATS[fmt]
    rng = random.Random(29 + fmt)
    differ = 0
    for trial in range(3000):
        count = rng.randint(3, 8)
        operands = [random_finite(rng, fmt) for _ in range(count)]
        if trial % 3 == 0:
            operands[1] = operands[0] ^ form.sign_bit
        rmode = model.ROUND_MODES[trial % 4]
        result = model.fp_sum(fmt, rmode, operands)
        if form.is_infinity(result) or result & ~form.sign_bit == form.largest_finite:
            continue

        exponents = [max(form.split(x)[1], 1) for x in operands]
        emax = max(exponents)
        lossy = sum(1 for x, e in zip(operands, exponents)
                    if (significand(form, x) << form.guard_bits) % (1 << (emax - e)))
        field_lsb = Fraction(2) ** (emax - form.bias - form.fraction_bits - form.guard_bits)
        ulp = Fraction(2) ** (max(form.split(result)[1], 1) - form.bias - form.fraction_bits)
        exact = sum(exact_value(fmt, x) for x in operands)
        assert abs(exact_value(fmt, result) - exact) <= lossy * field_lsb + ulp
        if result != reference_sum(fmt, rmode, operands):
            assert lossy > 0
            differ += 1
    assert differ > 0


@pytest.mark.parametrize("fmt", model.FP_FORMATS)
def test_subnormal_results_never_rounded(fmt):
    # Operands are multiples of the smallest subnormal, and bits are lost in
    # alignment only when emax is above g, which puts the smallest subnormal
    # at or above the field LSB.
    form = model.FLOAT_FORMATS[fmt]
    rng = random.Random(53 + fmt)
    top = form.exponent_ones - 1
    clamped = 0
    for trial in range(20000):
        upper = rng.randint(1, top if trial % 4 == 0 else min(top, 3 * form.guard_bits))
        reach = rng.choice((2, form.guard_bits, 3 * form.guard_bits, 300))
        operands = [random_finite(rng, fmt, rng.randint(max(0, upper - reach), upper))
                    for _ in range(rng.randint(2, 8))]
        if trial % 2:
            operands[1] = operands[0] ^ form.sign_bit
        emax, total = model.align_and_add(form, operands)
        if total == 0:
            continue
        exponent, _, remainder, _ = model.normalize(form, emax, abs(total))
        if emax + abs(total).bit_length() - 1 - form.fraction_bits - form.guard_bits < 1:
            clamped += 1
            assert remainder == 0
            assert exponent == 1
    assert clamped > 100


# -----------------------------------------------------------------------------
# Single operand and specials
# -----------------------------------------------------------------------------


@pytest.mark.parametrize("fmt", model.FP_FORMATS)
def test_single_operand_returned(fmt):
    form = model.FLOAT_FORMATS[fmt]
    values = all_bits(fmt) if fmt != FMT_FP32 else random.Random(31).sample(range(1 << 32), 20000)
    for x in values:
        expected = form.canonical_nan if form.is_nan(x) else x
        for rmode in model.ROUND_MODES:
            assert model.fp_sum(fmt, rmode, [x]) == expected


@pytest.mark.parametrize("fmt", model.FP_FORMATS)
def test_special_values_against_reference(fmt):
    form = model.FLOAT_FORMATS[fmt]
    rng = random.Random(37 + fmt)
    pool = [0, form.sign_bit, 1, form.sign_bit | 1, form.largest_finite,
            form.sign_bit | form.largest_finite, form.canonical_nan,
            form.canonical_nan | form.sign_bit]
    if form.has_infinity:
        pool += [form.infinity, form.infinity | form.sign_bit, form.infinity | 1]
    for trial in range(4000):
        count = rng.randint(1, 8)
        operands = [rng.choice(pool) if rng.random() < 0.5 else random_finite(rng, fmt)
                    for _ in range(count)]
        rmode = model.ROUND_MODES[trial % 4]
        result = model.fp_sum(fmt, rmode, operands)
        expected = reference_sum(fmt, rmode, operands)
        special = any(form.is_nan(x) or form.is_infinity(x) for x in operands)
        if count <= 2 or special:
            assert result == expected
        invalid = (any(form.is_nan(x) for x in operands)
                   or {form.infinity, form.infinity | form.sign_bit} <= set(operands))
        assert form.is_nan(result) == invalid


def test_e4m3_has_no_infinity():
    form = model.FLOAT_FORMATS[FMT_E4M3]
    assert not any(form.is_infinity(x) for x in all_bits(FMT_E4M3))
    assert [x for x in all_bits(FMT_E4M3) if form.is_nan(x)] == [0x7F, 0xFF]
    assert exact_value(FMT_E4M3, 0x7E) == 448


# -----------------------------------------------------------------------------
# Min and max
# -----------------------------------------------------------------------------


def reference_min_max(fmt, op, elements):
    form = model.FLOAT_FORMATS[fmt]
    numbers = [x for x in elements if not form.is_nan(x)]
    if not numbers:
        return form.canonical_nan

    def key(x):
        if form.is_infinity(x):
            value = Fraction(10) ** 50
            value = -value if x & form.sign_bit else value
        else:
            value = exact_value(fmt, x)
        return value, 0 if x & form.sign_bit else 1

    return (min if op == OP_MIN else max)(numbers, key=key)


@pytest.mark.parametrize("fmt", model.FP_FORMATS)
@pytest.mark.parametrize("op", [OP_MIN, OP_MAX])
def test_min_max_against_reference(fmt, op):
    form = model.FLOAT_FORMATS[fmt]
    rng = random.Random(41 + fmt + op)
    pool = [0, form.sign_bit, form.canonical_nan, form.canonical_nan | form.sign_bit, 1,
            form.sign_bit | 1]
    if form.has_infinity:
        pool += [form.infinity, form.infinity | form.sign_bit]
    for _ in range(3000):
        count = rng.randint(1, 8)
        operands = [rng.choice(pool) if rng.random() < 0.3 else rng.randrange(1 << form.width)
                    for _ in range(count)]
        rmode = rng.choice(model.ROUND_MODES)
        assert (model.reduce_element(op, fmt, rmode, operands)
                == reference_min_max(fmt, op, operands))


@pytest.mark.parametrize("op", [OP_MIN, OP_MAX])
def test_int32_min_max_signed(op):
    rng = random.Random(43 + op)
    for _ in range(2000):
        operands = [rng.getrandbits(32) for _ in range(rng.randint(1, 8))]
        signed = [x - (1 << 32) if x >> 31 else x for x in operands]
        chosen = (min if op == OP_MIN else max)(signed)
        assert model.reduce_element(op, FMT_INT32, RNE, operands) == chosen & 0xFFFFFFFF


def test_int32_sum_wraps():
    rng = random.Random(47)
    for _ in range(2000):
        operands = [rng.getrandbits(32) for _ in range(rng.randint(1, 8))]
        assert model.reduce_element(OP_SUM, FMT_INT32, RUP, operands) == sum(operands) % (1 << 32)


# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------

CASE_FILES = ("random.hex", "directed.hex", "virus.hex")


def read_rows(name):
    text = (gen_cases.CASE_DIRECTORY / name).read_text()
    lines = text.splitlines()
    data = [line for line in lines if not line.startswith("//")]
    return text, lines, data


@pytest.mark.parametrize("name", CASE_FILES)
def test_case_file_is_current(name):
    text, _, _ = read_rows(name)
    assert text == gen_cases.GENERATORS[name]()


@pytest.mark.parametrize("name", CASE_FILES)
def test_case_file_format(name):
    _, lines, data = read_rows(name)
    assert lines[0].startswith("//")
    assert any("gen_cases.py" in line and "seed" in line
               for line in lines if line.startswith("//"))
    assert len(data) % 8 == 0
    for index, line in enumerate(data):
        assert len(line) == 150
        op, fmt, rmode, zero, mask, operands, expected = gen_cases.parse_line(line)
        assert zero == 0
        assert mask != 0
        assert op in model.OPS and fmt in model.FORMATS and rmode in model.ROUND_MODES
        assert data[index - index % 8][:6] == line[:6]
        assert model.reduce(op, fmt, rmode, mask, operands) == expected


def test_case_files_size():
    total = sum((gen_cases.CASE_DIRECTORY / name).stat().st_size for name in CASE_FILES)
    assert total < 1_000_000


def test_random_covers_every_setting():
    _, _, data = read_rows("random.hex")
    settings = {gen_cases.parse_line(line)[:3] for line in data}
    assert settings == {(op, fmt, rmode) for op in model.OPS for fmt in model.FORMATS
                        for rmode in model.ROUND_MODES}
    masks = {gen_cases.parse_line(line)[4] for line in data}
    assert 0xFF in masks and len(masks) > 100


def test_random_exercises_fp_sum_outcomes():
    _, _, data = read_rows("random.hex")
    seen = set()
    for line in data:
        op, fmt, rmode, _, mask, operands, expected = gen_cases.parse_line(line)
        if op != OP_SUM or fmt == FMT_INT32:
            continue
        form = model.FLOAT_FORMATS[fmt]
        for x in model.split_elements(fmt, expected):
            sign, exponent, fraction = form.split(x)
            if form.is_nan(x):
                seen.add("nan")
            elif form.is_infinity(x):
                seen.add("infinity")
            elif x & ~form.sign_bit == form.largest_finite:
                seen.add("largest")
            elif exponent == 0:
                seen.add("zero" if fraction == 0 else "subnormal")
            else:
                seen.add("negative" if sign else "positive")
    assert seen == {"nan", "infinity", "largest", "zero", "subnormal", "negative", "positive"}


def test_virus_rows():
    _, _, data = read_rows("virus.hex")
    assert len(data) == 256 * 8
    form = model.FLOAT_FORMATS[FMT_FP32]
    exponents = set()
    for index, line in enumerate(data):
        op, fmt, rmode, _, mask, operands, _ = gen_cases.parse_line(line)
        assert (op, fmt, rmode, mask) == (OP_SUM, FMT_FP32, RNE, 0xFF)
        row = index // 8
        for c, word in enumerate(operands):
            for x in model.split_elements(FMT_FP32, word):
                sign, exponent, _ = form.split(x)
                assert sign == (c + row) % 2
                assert 0 < exponent < 255
                exponents.add(exponent)
    assert max(exponents) - min(exponents) <= 16


def test_slice_vectors_match_their_generator():
    import gen_slice_cases
    assert gen_slice_cases.OUT_FILE.read_text() == gen_slice_cases.sticky_text()
