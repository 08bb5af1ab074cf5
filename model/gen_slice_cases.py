#!/usr/bin/env python3
# =============================================================================
# gen_slice_cases.py
# Sticky-threshold vectors for the slice testbench
# =============================================================================

import argparse
import random
import sys
from pathlib import Path

import sgr_model as model
from gen_cases import vector_line
from sgr_model import FP_FORMATS, OP_SUM, ROUND_MODES

SEED      = 5
GENERATOR = "model/gen_slice_cases.py"
OUT_FILE  = Path(__file__).resolve().parent.parent / "tests" / "slice" / "sticky.hex"

# -----------------------------------------------------------------------------
# Elements
# -----------------------------------------------------------------------------


# A, -A and a smaller x, the other contributors signed zeros. The lowest set
# bit of x's significand is bit t, and x sits d = g + t + lost exponent steps
# below A, so exactly one 1 bit leaves the field when lost is 1 and none when
# it is 0. The sum is x's field value, sticky bit included, and it rounds
# without dropping a bit. With lost at 1, bit t + 1 is cleared, because the
# sticky bit is ORed into the field's last bit and would not show on a 1.
def threshold_element(rng, form, small, trailing, lost, subnormal):
    g = form.guard_bits
    M = form.fraction_bits
    distance = g + trailing + lost
    top = form.exponent_ones - (1 if form.has_infinity else 0)

    if subnormal:
        large_exponent = distance + 1
        small_exponent = 0
        significand = rng.getrandbits(M)
    else:
        large_exponent = rng.randint(distance + 1, top)
        small_exponent = large_exponent - distance
        significand = rng.getrandbits(M) | 1 << M
    significand = (significand | 1 << trailing) & ~((1 << trailing) - 1)
    if lost and trailing + 1 < M:
        significand &= ~(1 << (trailing + 1))
    significand &= form.fraction_ones

    large = (large_exponent << M) | rng.getrandbits(M)
    if form.is_nan(large):
        large -= 1
    x = (rng.getrandbits(1) << (form.width - 1)) | (small_exponent << M) | significand

    values = [rng.getrandbits(1) << (form.width - 1) for _ in range(model.CONTRIBUTORS)]
    others = [c for c in range(model.CONTRIBUTORS) if c != small]
    plus, minus = rng.sample(others, 2)
    values[small] = x
    values[plus] = large
    values[minus] = large | form.sign_bit
    return values, {small, plus, minus}


# -----------------------------------------------------------------------------
# Lines
# -----------------------------------------------------------------------------


# Every small-operand contributor, element position, trailing-zero count and
# side of the threshold occurs once per format, normal and subnormal x taking
# turns where both can show the sticky bit. Each line is one slice's share of
# a row.
def format_lines(rng, fmt):
    form = model.FLOAT_FORMATS[fmt]
    per_share = 64 // form.width
    cases = [(small, element, trailing, lost)
             for small in range(model.CONTRIBUTORS)
             for trailing in range(form.precision)
             for lost in (0, 1)
             for element in range(per_share)]
    rng.shuffle(cases)
    by_element = {element: [case for case in cases if case[1] == element]
                  for element in range(per_share)}

    lines = []
    for row in range(len(cases) // per_share):
        lanes = []
        needed = 0
        for element in range(per_share):
            small, _, trailing, lost = by_element[element][row]
            if trailing == form.fraction_bits:
                subnormal = False
            elif lost and trailing == form.fraction_bits - 1:
                subnormal = True
            else:
                subnormal = (row + element) % 2 == 1
            values, members = threshold_element(rng, form, small, trailing, lost, subnormal)
            lanes.append(values)
            for c in members:
                needed |= 1 << c
        mask = 0xFF if row % 2 == 0 else needed | rng.randrange(256)
        operands = [model.join_elements(fmt, [lane[c] for lane in lanes])
                    for c in range(model.CONTRIBUTORS)]
        rmode = ROUND_MODES[row % len(ROUND_MODES)]
        expected = model.reduce(OP_SUM, fmt, rmode, mask, operands)
        lines.append(vector_line(OP_SUM, fmt, rmode, mask, operands, expected))
    return lines


def sticky_text():
    rng = random.Random(SEED)
    lines = ["// sticky thresholds of the alignment, every FP format, operand and element",
             f"// generator: {GENERATOR}, seed {SEED}",
             "// word: op[599:596] fmt[595:592] rmode[591:588] mask[583:576]"
             " operand c[64c+127:64c+64] expected[63:0]",
             "// one line per slice row"]
    for fmt in FP_FORMATS:
        lines += format_lines(rng, fmt)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the slice testbench's vector file.")
    parser.add_argument("--out", type=Path, default=OUT_FILE)
    arguments = parser.parse_args()

    text = sticky_text()
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    lines = sum(1 for line in text.splitlines() if not line.startswith("//"))
    print(f"{arguments.out}: {lines} lines, {len(text.encode())} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
