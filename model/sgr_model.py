# =============================================================================
# sgr_model.py
# Bit-exact reference model of the row reduction
# =============================================================================

from dataclasses import dataclass

# -----------------------------------------------------------------------------
# Encodings
# -----------------------------------------------------------------------------

OP_SUM = 0
OP_MIN = 1
OP_MAX = 2
OP_AND = 3
OP_OR  = 4
OP_XOR = 5

FMT_INT32 = 0
FMT_FP32  = 1
FMT_BF16  = 2
FMT_E4M3  = 3
FMT_E5M2  = 4

RNE = 0
RTZ = 1
RDN = 2
RUP = 3

OPS          = (OP_SUM, OP_MIN, OP_MAX, OP_AND, OP_OR, OP_XOR)
FORMATS      = (FMT_INT32, FMT_FP32, FMT_BF16, FMT_E4M3, FMT_E5M2)
FP_FORMATS   = (FMT_FP32, FMT_BF16, FMT_E4M3, FMT_E5M2)
ROUND_MODES  = (RNE, RTZ, RDN, RUP)
CONTRIBUTORS = 8

OP_NAMES     = {OP_SUM: "sum", OP_MIN: "min", OP_MAX: "max",
                OP_AND: "and", OP_OR: "or", OP_XOR: "xor"}
FORMAT_NAMES = {FMT_INT32: "int32", FMT_FP32: "fp32", FMT_BF16: "bf16",
                FMT_E4M3: "e4m3", FMT_E5M2: "e5m2"}
ROUND_NAMES  = {RNE: "rne", RTZ: "rtz", RDN: "rdn", RUP: "rup"}

# -----------------------------------------------------------------------------
# Floating-point formats
# -----------------------------------------------------------------------------


@dataclass(frozen=True)
class FloatFormat:
    width: int
    exponent_bits: int
    fraction_bits: int
    bias: int
    guard_bits: int
    canonical_nan: int
    has_infinity: bool

    @property
    def precision(self):
        return self.fraction_bits + 1

    @property
    def field_width(self):
        return 4 + self.precision + self.guard_bits

    @property
    def sign_bit(self):
        return 1 << (self.width - 1)

    @property
    def exponent_ones(self):
        return (1 << self.exponent_bits) - 1

    @property
    def fraction_ones(self):
        return (1 << self.fraction_bits) - 1

    @property
    def infinity(self):
        return self.exponent_ones << self.fraction_bits

    @property
    def largest_finite(self):
        if self.has_infinity:
            return ((self.exponent_ones - 1) << self.fraction_bits) | self.fraction_ones
        return (self.exponent_ones << self.fraction_bits) | (self.fraction_ones - 1)

    def split(self, bits):
        sign = bits >> (self.width - 1)
        exponent = (bits >> self.fraction_bits) & self.exponent_ones
        fraction = bits & self.fraction_ones
        return sign, exponent, fraction

    def is_nan(self, bits):
        _, exponent, fraction = self.split(bits)
        if exponent != self.exponent_ones:
            return False
        if self.has_infinity:
            return fraction != 0
        return fraction == self.fraction_ones

    def is_infinity(self, bits):
        _, exponent, fraction = self.split(bits)
        return self.has_infinity and exponent == self.exponent_ones and fraction == 0


FLOAT_FORMATS = {
    FMT_FP32: FloatFormat(32, 8, 23, 127, 24, 0x7FC00000, True),
    FMT_BF16: FloatFormat(16, 8, 7,  127, 8,  0x7FC0,     True),
    FMT_E4M3: FloatFormat(8,  4, 3,  7,   5,  0x7F,       False),
    FMT_E5M2: FloatFormat(8,  5, 2,  15,  6,  0x7E,       True),
}

ELEMENT_WIDTHS = {FMT_INT32: 32, FMT_FP32: 32, FMT_BF16: 16, FMT_E4M3: 8, FMT_E5M2: 8}


def element_width(fmt):
    return ELEMENT_WIDTHS[fmt]


# -----------------------------------------------------------------------------
# FP sum
# -----------------------------------------------------------------------------


def _round_increment(rmode, negative, quotient, remainder, dropped):
    if dropped <= 0 or remainder == 0:
        return 0
    if rmode == RNE:
        half = 1 << (dropped - 1)
        return int(remainder > half or (remainder == half and quotient & 1 == 1))
    if rmode == RTZ:
        return 0
    if rmode == RDN:
        return int(negative)
    return int(not negative)


def _overflow(form, rmode, negative):
    sign = form.sign_bit if negative else 0
    if not form.has_infinity:
        return sign | form.largest_finite
    to_infinity = (rmode == RNE
                   or (rmode == RDN and negative)
                   or (rmode == RUP and not negative))
    return sign | (form.infinity if to_infinity else form.largest_finite)


def fp_sum(fmt, rmode, elements):
    return fp_sum_in_format(FLOAT_FORMATS[fmt], rmode, elements)


def align_and_add(form, elements):
    M = form.fraction_bits
    g = form.guard_bits

    # Unpack
    terms = []
    for x in elements:
        sign, exponent, fraction = form.split(x)
        hidden = 1 if exponent != 0 else 0
        terms.append((sign, max(exponent, 1), (hidden << M) | fraction))
    emax = max(e for _, e, _ in terms)

    # Align with sticky, add
    total = 0
    for sign, e, m in terms:
        shift = emax - e
        wide = m << g
        aligned = wide >> shift
        if (aligned << shift) != wide:
            aligned |= 1
        total += -aligned if sign else aligned
    assert abs(total) < 1 << (form.field_width - 1)
    return emax, total


def normalize(form, emax, magnitude):
    M = form.fraction_bits
    g = form.guard_bits
    leading = magnitude.bit_length() - 1
    exponent = max(emax + leading - M - g, 1)
    dropped = exponent - emax + g
    if dropped <= 0:
        return exponent, magnitude << -dropped, 0, dropped
    return exponent, magnitude >> dropped, magnitude & ((1 << dropped) - 1), dropped


def fp_sum_in_format(form, rmode, elements):
    M = form.fraction_bits

    # NaN and infinity
    if any(form.is_nan(x) for x in elements):
        return form.canonical_nan
    infinities = {x for x in elements if form.is_infinity(x)}
    if len(infinities) == 2:
        return form.canonical_nan
    if infinities:
        return infinities.pop()

    emax, total = align_and_add(form, elements)

    # Exact zero
    if total == 0:
        all_negative_zero = all(x == form.sign_bit for x in elements)
        all_positive_zero = all(x == 0 for x in elements)
        if all_negative_zero or (rmode == RDN and not all_positive_zero):
            return form.sign_bit
        return 0

    # Normalize and round
    negative = total < 0
    exponent, quotient, remainder, dropped = normalize(form, emax, abs(total))
    quotient += _round_increment(rmode, negative, quotient, remainder, dropped)
    if quotient == 1 << form.precision:
        quotient >>= 1
        exponent += 1

    # Encode
    if quotient >= 1 << M:
        encoded = (exponent << M) | (quotient - (1 << M))
    else:
        encoded = quotient
    if encoded > form.largest_finite:
        return _overflow(form, rmode, negative)
    return (form.sign_bit if negative else 0) | encoded


# -----------------------------------------------------------------------------
# FP min and max
# -----------------------------------------------------------------------------


def fp_order_key(fmt, bits):
    form = FLOAT_FORMATS[fmt]
    magnitude = bits & (form.sign_bit - 1)
    if bits & form.sign_bit:
        return -magnitude - 1
    return magnitude


def fp_min_max(fmt, op, elements):
    form = FLOAT_FORMATS[fmt]
    numbers = [x for x in elements if not form.is_nan(x)]
    if not numbers:
        return form.canonical_nan
    choose = min if op == OP_MIN else max
    return choose(numbers, key=lambda x: fp_order_key(fmt, x))


# -----------------------------------------------------------------------------
# INT32
# -----------------------------------------------------------------------------


def to_signed(value, width):
    if value & (1 << (width - 1)):
        return value - (1 << width)
    return value


def int_sum(elements):
    return sum(elements) & 0xFFFFFFFF


def int_min_max(op, elements):
    choose = min if op == OP_MIN else max
    return choose(elements, key=lambda x: to_signed(x, 32))


# -----------------------------------------------------------------------------
# Element and row
# -----------------------------------------------------------------------------


def _check_codes(op, fmt, rmode):
    if op not in OPS:
        raise ValueError(f"reserved op {op}")
    if fmt not in FORMATS:
        raise ValueError(f"reserved format {fmt}")
    if rmode not in ROUND_MODES:
        raise ValueError(f"bad rounding mode {rmode}")


def reduce_element(op, fmt, rmode, elements):
    _check_codes(op, fmt, rmode)
    if not 1 <= len(elements) <= CONTRIBUTORS:
        raise ValueError(f"{len(elements)} operands")
    width = element_width(fmt)
    if any(not 0 <= x < 1 << width for x in elements):
        raise ValueError("element out of range")

    if op == OP_AND:
        result = (1 << width) - 1
        for x in elements:
            result &= x
        return result
    if op == OP_OR:
        result = 0
        for x in elements:
            result |= x
        return result
    if op == OP_XOR:
        result = 0
        for x in elements:
            result ^= x
        return result

    if fmt == FMT_INT32:
        if op == OP_SUM:
            return int_sum(elements)
        return int_min_max(op, elements)
    if op == OP_SUM:
        return fp_sum(fmt, rmode, elements)
    return fp_min_max(fmt, op, elements)


def split_elements(fmt, word):
    width = element_width(fmt)
    return [(word >> (width * k)) & ((1 << width) - 1) for k in range(64 // width)]


def join_elements(fmt, elements):
    width = element_width(fmt)
    word = 0
    for k, x in enumerate(elements):
        word |= x << (width * k)
    return word


def reduce(op, fmt, rmode, mask, operands):
    _check_codes(op, fmt, rmode)
    if len(operands) != CONTRIBUTORS:
        raise ValueError(f"{len(operands)} operands, expected {CONTRIBUTORS}")
    if not 0 < mask < 1 << CONTRIBUTORS:
        raise ValueError(f"bad mask {mask:#x}")
    if any(not 0 <= x < 1 << 64 for x in operands):
        raise ValueError("operand out of range")

    chosen = [operands[c] for c in range(CONTRIBUTORS) if mask >> c & 1]
    lanes = [split_elements(fmt, x) for x in chosen]
    results = [reduce_element(op, fmt, rmode, [lane[k] for lane in lanes])
               for k in range(64 // element_width(fmt))]
    return join_elements(fmt, results)
