"""Generate the floating-point sum vectors fp_fp32.txt, fp_fp16.txt and fp_bf16.txt."""

import argparse
import random
from fractions import Fraction
from pathlib import Path

import numpy as np

FORMATS = {
    "fp32": (8, 23),
    "fp16": (5, 10),
    "bf16": (8, 7),
}


class Format:
    def __init__(self, exponent_bits, fraction_bits):
        self.exponent_bits = exponent_bits
        self.fraction_bits = fraction_bits
        self.width = 1 + exponent_bits + fraction_bits
        self.bias = (1 << (exponent_bits - 1)) - 1
        self.max_exponent = (1 << exponent_bits) - 1
        self.infinity = self.max_exponent << fraction_bits
        self.quiet_nan = self.infinity | (1 << (fraction_bits - 1))
        self.sign = 1 << (self.width - 1)

    def pack(self, sign, exponent, fraction):
        return (sign << (self.width - 1)) | (exponent << self.fraction_bits) | fraction

    def is_nan(self, bits):
        return (bits & ~self.sign) > self.infinity

    def value(self, bits):
        """Exact value of a finite encoding."""
        exponent = (bits >> self.fraction_bits) & self.max_exponent
        fraction = bits & ((1 << self.fraction_bits) - 1)
        if exponent == 0:
            magnitude = Fraction(fraction, 1 << self.fraction_bits) * Fraction(2) ** (1 - self.bias)
        else:
            significand = (1 << self.fraction_bits) | fraction
            magnitude = Fraction(significand, 1 << self.fraction_bits) * Fraction(2) ** (exponent - self.bias)
        return -magnitude if bits & self.sign else magnitude

    def round(self, value):
        """Round an exact nonzero value to nearest even, overflowing to infinity."""
        sign = 1 if value < 0 else 0
        magnitude = abs(value)

        # Exponent of the leading bit, held at the subnormal floor
        exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
        if Fraction(2) ** exponent > magnitude:
            exponent -= 1
        exponent = max(exponent, 1 - self.bias)

        # Round the significand in units of the last place
        quantum = Fraction(2) ** (exponent - self.fraction_bits)
        scaled = magnitude / quantum
        units = scaled.numerator // scaled.denominator
        remainder = scaled - units
        if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and units % 2 == 1):
            units += 1

        # Pack, letting a carry out of the significand step the exponent
        biased = exponent + self.bias
        bits = ((biased - 1) << self.fraction_bits) + units
        return (sign << (self.width - 1)) | min(bits, self.infinity)

    def add_exact(self, a, b):
        infinity_a = (a & ~self.sign) == self.infinity
        infinity_b = (b & ~self.sign) == self.infinity
        if self.is_nan(a) or self.is_nan(b):
            return self.quiet_nan
        if infinity_a and infinity_b and (a ^ b) & self.sign:
            return self.quiet_nan
        if infinity_a:
            return a
        if infinity_b:
            return b
        total = self.value(a) + self.value(b)
        if total == 0:
            return self.sign if (a & b & self.sign) else 0
        return self.round(total)


def add_numpy(name, fmt, a, b):
    """Cross-check with the host floating point, canonical NaN substituted."""
    a = np.array(a, dtype=np.uint32)
    b = np.array(b, dtype=np.uint32)
    with np.errstate(all="ignore"):
        if name == "fp32":
            total = (a.view(np.float32) + b.view(np.float32)).view(np.uint32)
        elif name == "fp16":
            a16 = a.astype(np.uint16).view(np.float16)
            b16 = b.astype(np.uint16).view(np.float16)
            total = (a16 + b16).view(np.uint16).astype(np.uint32)
        else:
            # A float32 sum of two bf16 values rounds once more to bf16 without
            # double-rounding error, because 24 bits >= 2 * 8 + 2.
            wide = ((a << 16).view(np.float32) + (b << 16).view(np.float32)).view(np.uint32)
            total = (wide + 0x7FFF + ((wide >> 16) & 1)) >> 16
            total = np.where((wide & 0x7FFFFFFF) > 0x7F800000, 0x7FC0, total)
    result = total.astype(np.int64)
    nan = ((result & ~fmt.sign) > fmt.infinity) | [fmt.is_nan(x) or fmt.is_nan(y) for x, y in zip(a.tolist(), b.tolist())]
    return np.where(nan, fmt.quiet_nan, result).tolist()


def corner_values(fmt):
    top = fmt.max_exponent - 1
    mask = (1 << fmt.fraction_bits) - 1
    half = 1 << (fmt.fraction_bits - 1)
    positive = [
        0,
        fmt.pack(0, 0, 1),
        fmt.pack(0, 0, 2),
        fmt.pack(0, 0, half),
        fmt.pack(0, 0, mask),
        fmt.pack(0, 1, 0),
        fmt.pack(0, 1, 1),
        fmt.pack(0, fmt.bias, 0),
        fmt.pack(0, fmt.bias, 1),
        fmt.pack(0, fmt.bias + fmt.fraction_bits + 1, 0),
        fmt.pack(0, top, mask - 1),
        fmt.pack(0, top, mask),
        fmt.infinity,
        fmt.quiet_nan,
        fmt.infinity | 1,
    ]
    return positive + [x | fmt.sign for x in positive]


def random_pairs(fmt, count, rng):
    width = fmt.width
    mask = (1 << fmt.fraction_bits) - 1

    def finite(low, high):
        return fmt.pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(fmt.fraction_bits))

    def nudge(bits, exponent_step):
        sign = bits >> (width - 1)
        exponent = (bits >> fmt.fraction_bits) & fmt.max_exponent
        exponent = min(max(exponent + exponent_step, 0), fmt.max_exponent - 1)
        low = rng.randint(0, fmt.fraction_bits)
        fraction = (bits & mask) ^ rng.getrandbits(low)
        return fmt.pack(sign, exponent, fraction & mask)

    pairs = []
    kinds = ["bits", "cancel", "subnormal", "overflow", "tie", "close"]
    for index in range(count):
        kind = kinds[index % len(kinds)]

        # Any pattern, NaN and infinity included
        if kind == "bits":
            a = rng.getrandbits(width)
            b = rng.getrandbits(width)

        # Opposite signs and nearly equal magnitudes
        elif kind == "cancel":
            a = finite(0, fmt.max_exponent - 1)
            b = nudge(a, rng.choice([0, 0, 0, 1, -1])) ^ fmt.sign

        # Subnormals and the smallest normals
        elif kind == "subnormal":
            a = finite(0, 2)
            b = finite(0, rng.choice([0, 2, 8]))

        # Sums near the largest finite value
        elif kind == "overflow":
            top = fmt.max_exponent - 1
            a = finite(top - 2, top)
            b = finite(top - 3, top)
            if rng.random() < 0.8:
                b = (b & ~fmt.sign) | (a & fmt.sign)

        # Dropped bits of exactly one half, so ties to even decide
        elif kind == "tie":
            a = finite(1, fmt.max_exponent - 1)
            exponent_a = (a >> fmt.fraction_bits) & fmt.max_exponent
            distance = rng.randint(1, fmt.fraction_bits + 1)
            exponent_b = exponent_a - distance
            if exponent_b < 1:
                exponent_b = 1
                distance = exponent_a - 1
            fraction = rng.getrandbits(fmt.fraction_bits)
            if distance > 0:
                significand = (1 << fmt.fraction_bits) | fraction
                significand = (significand >> distance << distance) | (1 << (distance - 1))
                fraction = significand & mask
            b = fmt.pack(rng.getrandbits(1), exponent_b, fraction)

        # Exponents a few steps apart
        else:
            a = finite(0, fmt.max_exponent - 1)
            b = nudge(a, rng.randint(-3, 3))
            b ^= fmt.sign * rng.getrandbits(1)

        if rng.random() < 0.5:
            a, b = b, a
        pairs.append((a, b))
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=600, help="random pairs per format")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, (exponent_bits, fraction_bits) in FORMATS.items():
        fmt = Format(exponent_bits, fraction_bits)
        rng = random.Random(f"{arguments.seed}-{name}")

        corners = corner_values(fmt)
        pairs = [(a, b) for a in corners for b in corners]
        pairs += random_pairs(fmt, arguments.count, rng)

        # Exact sums, checked against the host before they are written
        sums = [fmt.add_exact(a, b) for a, b in pairs]
        host = add_numpy(name, fmt, [a for a, _ in pairs], [b for _, b in pairs])
        wrong = [(a, b, s, h) for (a, b), s, h in zip(pairs, sums, host) if s != h]
        if wrong:
            a, b, s, h = wrong[0]
            raise SystemExit(f"{name}: {len(wrong)} exact sums differ from the host, first {a:x} + {b:x}: {s:x} against {h:x}")

        digits = fmt.width // 4
        lines = [f"{a:0{digits}x} {b:0{digits}x} {s:0{digits}x}\n" for (a, b), s in zip(pairs, sums)]
        path = arguments.out / f"fp_{name}.txt"
        path.write_text("".join(lines))
        print(f"{path}: {len(lines)} sums")


if __name__ == "__main__":
    main()
