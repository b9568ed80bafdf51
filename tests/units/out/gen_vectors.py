#!/usr/bin/env python3
# Vectors for the log magnitude and bin output unit tests

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.ascan_model import log_magnitude, rev10  # noqa: E402

SLOTS = 1024
MOST_NEGATIVE = -8192
ADVANCE_LIMIT = 12


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def to_bits(value, width):
    return value & ((1 << width) - 1)


def info_word(half, mean, tag, zero_bins):
    return (half << 41) | (to_bits(mean, 16) << 25) | (tag << 9) | zero_bins


def directed_pairs(rng):
    # zero, one and the extremes
    pairs = [(0, 0), (1, 0), (0, 1), (-1, 0), (0, -1), (1, 1)]
    pairs += [(MOST_NEGATIVE, MOST_NEGATIVE), (MOST_NEGATIVE, 0), (0, MOST_NEGATIVE)]
    pairs += [(8191, 8191), (-8191, 8191), (MOST_NEGATIVE, 8191)]

    # powers of two of P, each sign
    for exponent in range(28):
        half = exponent // 2
        if exponent % 2 == 0:
            magnitude = 1 << half
            if magnitude == 8192:
                pairs += [(MOST_NEGATIVE, 0), (0, MOST_NEGATIVE)]
            else:
                pairs += [(magnitude, 0), (0, -magnitude)]
        else:
            magnitude = 1 << half
            if magnitude == 8192:
                pairs += [(MOST_NEGATIVE, MOST_NEGATIVE)]
            else:
                pairs += [(magnitude, magnitude), (-magnitude, magnitude)]

    # just below and above each power of two of a component
    for half in range(1, 14):
        low = (1 << half) - 1
        pairs += [(low, 0), (low, low), (-low, 1)]
        if half < 13:
            pairs += [((1 << half) + 1, 0), (0, -(1 << half) - 1)]

    # every correction entry at a mid-range exponent
    for entry in range(64):
        target = (1 << 20) + (entry << 14) + (1 << 13)
        re = int(target ** 0.5)
        pairs.append((re, 0))
    return pairs


def random_pair(rng):
    width = rng.randrange(1, 15)
    re = rng.randrange(-(1 << (width - 1)), 1 << (width - 1)) if width > 1 else rng.choice((-1, 0))
    width = rng.randrange(1, 15)
    im = rng.randrange(-(1 << (width - 1)), 1 << (width - 1)) if width > 1 else rng.choice((-1, 0))
    return max(re, MOST_NEGATIVE), max(im, MOST_NEGATIVE)


def make_line(rng, directed):
    re = [0] * SLOTS
    im = [0] * SLOTS
    even_slots = list(range(0, SLOTS, 2))
    for slot_number, slot in enumerate(even_slots):
        if slot_number < len(directed):
            re[slot], im[slot] = directed[slot_number]
        else:
            re[slot], im[slot] = random_pair(rng)
    for slot in range(1, SLOTS, 2):
        re[slot], im[slot] = random_pair(rng)
    return re, im


def log_magnitude_vectors(rng, out_dir):
    directed = directed_pairs(rng)
    print(f"log_magnitude: {len(directed)} directed pairs")

    # zero bins per line, back to back where the gap is 0
    plan = [
        # (zero_bins, tag, gap before, directed first half)
        (0, 0x0000, 0, True),
        (8, 0x0001, 0, False),
        (511, 0x0002, 17, False),
        (300, 0xbeef, 0, True),
        (1, 0x7fff, 3, False),
        (0, 0x8000, 0, False),
    ]

    stimulus = []
    expected = []
    corrections = set()
    exponents = set()
    for line_number, (zero_bins, tag, gap, use_directed) in enumerate(plan):
        pairs = directed if use_directed else directed[::-1][: len(directed) // 3]
        if line_number == len(plan) - 1:
            pairs = [(0, 0)] * 8 + pairs
        re, im = make_line(rng, pairs)

        # idle slots between lines carry zero data
        for _ in range(gap):
            stimulus.append(0)

        mean = rng.randrange(-(1 << 15), 1 << 15)
        info = info_word(line_number & 1, mean, tag, zero_bins)
        for slot in range(SLOTS):
            first = int(slot == 0)
            last = int(slot == SLOTS - 1)
            # info is only meaningful with first, so other slots carry noise
            slot_info = info if first else rng.getrandbits(42)
            word = (1 << 82) | (first << 81) | (last << 80) | (slot << 70)
            word |= slot_info << 28
            word |= to_bits(re[slot], 14) << 14
            word |= to_bits(im[slot], 14)
            stimulus.append(word)

        values, bins = log_magnitude(re, im, zero_bins)
        for position, (value, bin_number) in enumerate(zip(values, bins)):
            last = int(position == len(values) - 1)
            expected.append((last << 41) | (value << 25) | (bin_number << 16) | tag)
            power = re[2 * position] ** 2 + im[2 * position] ** 2
            if value and power:
                exponents.add(power.bit_length() - 1)
                mantissa = (power << 11 >> (power.bit_length() - 1)) - 2048
                corrections.add(mantissa >> 5)
        print(f"log_magnitude: line {line_number} tag 0x{tag:04x} zero_bins {zero_bins} "
              f"gap {gap}: {sum(1 for value in values if value == 0)} zero bins")

    # trailing idle slots flush the pipeline
    for _ in range(8):
        stimulus.append(0)

    if len(exponents) != 28 or len(corrections) != 64:
        sys.exit(f"log_magnitude: coverage short, {len(exponents)} exponents, "
                 f"{len(corrections)} correction entries")
    print(f"log_magnitude: exponents 0..27 and all 64 correction entries covered")

    # advance: long high, long low, toggling, random
    advance = [1] * 300 + [0] * 64 + [1, 0] * 200 + [1, 1, 0] * 100
    advance += [int(rng.random() < 0.7) for _ in range(1200)]
    advance += [1, 0, 0, 0] * 50

    write_hex(os.path.join(out_dir, "lm_stimulus.hex"), stimulus, 21)
    write_hex(os.path.join(out_dir, "lm_expected.hex"), expected, 11)
    write_hex(os.path.join(out_dir, "lm_advance.hex"), advance, 1)
    write_hex(os.path.join(out_dir, "lm_counts.hex"), [len(stimulus), len(expected), len(advance)], 8)
    print(f"log_magnitude: {len(stimulus)} slots, {len(expected)} bins, {len(advance)} advance cycles")


def bin_output_vectors(rng, out_dir):
    # source: dense first, then with bubbles
    source = []
    for item in range(6000):
        if item < 2500:
            valid = 1
        else:
            valid = int(rng.random() < 0.6)
        word = (valid << 41) | rng.getrandbits(41)
        source.append(word)

    # ready: high, low for long, toggling, random mixes
    ready = [1] * 400 + [0] * 300 + [1] * 50 + [0] * 200
    ready += [1, 0] * 400 + [1, 1, 0] * 200 + [0, 0, 1] * 200
    ready += [int(rng.random() < 0.3) for _ in range(1500)]
    ready += [int(rng.random() < 0.8) for _ in range(1500)]
    ready += [0] * 500 + [1] * 2000

    # reset pulse in the middle of the run, with entries held
    reset_cycle = 760

    write_hex(os.path.join(out_dir, "bo_source.hex"), source, 11)
    write_hex(os.path.join(out_dir, "bo_ready.hex"), ready, 1)
    write_hex(os.path.join(out_dir, "bo_counts.hex"), [len(source), len(ready), reset_cycle], 8)
    print(f"bin_output: {len(source)} source slots, {len(ready)} ready cycles, reset at {reset_cycle}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=".", help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    assert rev10(2) == 256
    log_magnitude_vectors(rng, args.out)
    bin_output_vectors(rng, args.out)


if __name__ == "__main__":
    main()
