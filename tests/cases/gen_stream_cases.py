#!/usr/bin/env python3
# =============================================================================
# gen_stream_cases.py
# Narrow-format stream and corner vector files
# =============================================================================

import argparse
import random
import sys
from pathlib import Path

CASE_DIRECTORY = Path(__file__).resolve().parent
sys.path.insert(0, str(CASE_DIRECTORY.parent.parent / "model"))

import sgr_model as model  # noqa: E402
from gen_cases import SLICES, float_lane, row_lines  # noqa: E402
from sgr_model import FMT_FP32, FMT_BF16, FMT_E4M3, FMT_E5M2, OP_SUM, RNE, RTZ, RDN, RUP  # noqa: E402

STREAM_SEED  = 3
CORNER_SEED  = 4
STREAM_ROWS  = 128
ALL          = 0xFF
GENERATOR    = "tests/cases/gen_stream_cases.py"

# -----------------------------------------------------------------------------
# File text
# -----------------------------------------------------------------------------


def header(title, seed):
    return [f"// {title}",
            f"// generator: {GENERATOR}, seed {seed}",
            "// word: op[599:596] fmt[595:592] rmode[591:588] mask[583:576]"
            " operand c[64c+127:64c+64] expected[63:0]",
            "// eight lines per row, line 8r+s is slice s"]


def share_from_lanes(fmt, lanes):
    return [model.join_elements(fmt, [lane[c] for lane in lanes])
            for c in range(model.CONTRIBUTORS)]


def per_share(fmt):
    return 64 // model.element_width(fmt)


# -----------------------------------------------------------------------------
# Streams: every contributor, one format per group, random values
# -----------------------------------------------------------------------------

STREAM_CATEGORIES = ("same_sign", "mixed_sign", "cancel", "spread", "subnormal",
                     "special", "overflow", "mixed_sign")


def stream_row(rng, fmt, row):
    category = STREAM_CATEGORIES[row % len(STREAM_CATEGORIES)]
    shares = []
    for _ in range(SLICES):
        lanes = [float_lane(rng, fmt, category) for _ in range(per_share(fmt))]
        shares.append(share_from_lanes(fmt, lanes))
    return row_lines(OP_SUM, fmt, RNE, ALL, shares)


def bf16_text():
    rng = random.Random(STREAM_SEED)
    lines = header("stream rows, bf16 sum rne, mask 0xff", STREAM_SEED)
    for row in range(STREAM_ROWS):
        lines += stream_row(rng, FMT_BF16, row)
    return "\n".join(lines) + "\n"


# E4M3 and E5M2 rows alternate, so the run keeps two groups ready.
def fp8_text():
    rng = random.Random(STREAM_SEED)
    lines = header("stream rows, e4m3 and e5m2 sum rne alternating, mask 0xff", STREAM_SEED)
    for row in range(STREAM_ROWS):
        lines += stream_row(rng, FMT_E4M3 if row % 2 == 0 else FMT_E5M2, row // 2)
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Alignment tails
# -----------------------------------------------------------------------------

# Each element holds A, -A and one smaller x, so the sum is x exactly. x has
# every significand bit that survives a shift of d set, so its last bit lands
# on bit 0 of the field and its lowest six bits fill bits 0 to 5. The roles
# move over the contributors from row to row, so every operand position of
# every slice meets the deep shifts.
def tail_element(rng, form, role_row, element, distance):
    large_exponent = distance + 1 + rng.randrange(form.exponent_ones - distance - 2)
    large = (large_exponent << form.fraction_bits) | rng.getrandbits(form.fraction_bits)
    sign = rng.getrandbits(1) << (form.width - 1)
    lowest = max(distance - form.guard_bits, 0)
    significand = ((1 << form.precision) - 1) & ~((1 << lowest) - 1)
    small = sign | ((large_exponent - distance) << form.fraction_bits) | \
        (significand & form.fraction_ones)
    values = [rng.getrandbits(1) << (form.width - 1) for _ in range(model.CONTRIBUTORS)]
    first = (role_row + element) % model.CONTRIBUTORS
    values[first] = small
    values[(first + 3) % model.CONTRIBUTORS] = large
    values[(first + 5) % model.CONTRIBUTORS] = large | form.sign_bit
    return values


def tail_rows(rng, fmt, rows, low, high):
    form = model.FLOAT_FORMATS[fmt]
    lines = []
    for row in range(rows):
        shares = []
        for s in range(SLICES):
            lanes = []
            for k in range(per_share(fmt)):
                element = s * per_share(fmt) + k
                distance = low + (3 * row + 5 * element) % (high - low + 1)
                lanes.append(tail_element(rng, form, row, element, distance))
            shares.append(share_from_lanes(fmt, lanes))
        lines += row_lines(OP_SUM, fmt, RNE, ALL, shares)
    return lines


# -----------------------------------------------------------------------------
# Infinities
# -----------------------------------------------------------------------------

# One infinity of either sign among finite operands, at a contributor that
# moves from row to row and element to element. The sum is that infinity, and
# an infinity taken for the other sign turns it into the canonical NaN.
def infinity_rows(rng, fmt, rows):
    form = model.FLOAT_FORMATS[fmt]
    top = form.exponent_ones - 1
    lines = []
    for row in range(rows):
        shares = []
        for s in range(SLICES):
            lanes = []
            for k in range(per_share(fmt)):
                values = [(rng.getrandbits(1) << (form.width - 1)) |
                          (rng.randint(1, top) << form.fraction_bits) |
                          rng.getrandbits(form.fraction_bits)
                          for _ in range(model.CONTRIBUTORS)]
                sign = (row // 8 % 2) << (form.width - 1)
                values[(row + s + k) % model.CONTRIBUTORS] = sign | form.infinity
                lanes.append(values)
            shares.append(share_from_lanes(fmt, lanes))
        lines += row_lines(OP_SUM, fmt, RNE, ALL, shares)
    return lines


# -----------------------------------------------------------------------------
# Signed zeros
# -----------------------------------------------------------------------------

# Zero sums whose sign depends on every operand's zero decode: all -0, a mix
# of signed zeros, or x and -x among zeros. The smallest normal sits next to
# zero in the decode and is used for x half of the time.
def zero_element(rng, form, kind):
    sign_bit = form.sign_bit
    if kind == 0:
        return [sign_bit] * model.CONTRIBUTORS
    values = [rng.getrandbits(1) << (form.width - 1) for _ in range(model.CONTRIBUTORS)]
    if kind == 1:
        values[rng.randrange(model.CONTRIBUTORS)] = 0
        return values
    x = 1 << form.fraction_bits if rng.getrandbits(1) else rng.randrange(1, form.largest_finite)
    first, second = rng.sample(range(model.CONTRIBUTORS), 2)
    values[first] = x
    values[second] = x | sign_bit
    return values


def zero_rows(rng, fmt, rmode, rows):
    form = model.FLOAT_FORMATS[fmt]
    lines = []
    for row in range(rows):
        shares = []
        for s in range(SLICES):
            lanes = [zero_element(rng, form, (row + s + k) % 3) for k in range(per_share(fmt))]
            shares.append(share_from_lanes(fmt, lanes))
        mask = ALL if row % 2 == 0 else rng.randrange(1, 256) | 0x02
        lines += row_lines(OP_SUM, fmt, rmode, mask, shares)
    return lines


def corner_text():
    rng = random.Random(CORNER_SEED)
    lines = header("alignment tails, infinities and signed zero sums", CORNER_SEED)
    lines += tail_rows(rng, FMT_FP32, 8, 32, 47)
    lines += tail_rows(rng, FMT_FP32, 8, 1, 31)
    lines += tail_rows(rng, FMT_BF16, 8, 1, 15)
    lines += tail_rows(rng, FMT_E4M3, 8, 1, 8)
    lines += tail_rows(rng, FMT_E5M2, 8, 1, 8)
    for fmt in (FMT_FP32, FMT_BF16, FMT_E5M2):
        lines += infinity_rows(rng, fmt, 16)
    for fmt in (FMT_FP32, FMT_BF16, FMT_E4M3, FMT_E5M2):
        for rmode in (RNE, RTZ, RDN, RUP):
            lines += zero_rows(rng, fmt, rmode, 2)
    return "\n".join(lines) + "\n"


GENERATORS = {"bf16_stream.hex": bf16_text, "fp8_stream.hex": fp8_text, "corners.hex": corner_text}


def main():
    parser = argparse.ArgumentParser(description="Write the stream and corner vector files.")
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
