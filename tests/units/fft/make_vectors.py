#!/usr/bin/env python3
"""Write the FFT unit test vectors to tests/cases/fft/."""
import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.ascan_model import fft, fft_stage  # noqa: E402

SLOTS = 1024
LOW = -8192
HIGH = 8191


def pack(re, im):
    return ((re & 0x3FFF) << 14) | (im & 0x3FFF)


def tone(rng, amplitude):
    bin_number = rng.randrange(SLOTS)
    phase = rng.random() * 2 * math.pi
    re = []
    im = []
    for n in range(SLOTS):
        angle = 2 * math.pi * bin_number * n / SLOTS + phase
        re.append(max(LOW, min(HIGH, round(amplitude * math.cos(angle)))))
        im.append(max(LOW, min(HIGH, round(amplitude * math.sin(angle)))))
    return re, im


def make_frame(kind, rng):
    if kind == "random":
        return ([rng.randint(LOW, HIGH) for _ in range(SLOTS)],
                [rng.randint(LOW, HIGH) for _ in range(SLOTS)])
    if kind == "small":
        return ([rng.randint(-3, 3) for _ in range(SLOTS)],
                [rng.randint(-3, 3) for _ in range(SLOTS)])
    if kind == "rails":
        return ([rng.choice((LOW, HIGH)) for _ in range(SLOTS)],
                [rng.choice((LOW, HIGH)) for _ in range(SLOTS)])
    if kind == "step":
        # the first difference of stage 1 is 8191 - (-8192), which saturates
        return ([HIGH] * 512 + [LOW] * 512, [LOW] * 512 + [HIGH] * 512)
    if kind == "constant":
        return [LOW] * SLOTS, [LOW] * SLOTS
    if kind == "tone":
        return tone(rng, 8191)
    if kind == "impulse":
        re = [0] * SLOTS
        re[rng.randrange(SLOTS)] = LOW
        return re, [0] * SLOTS
    raise ValueError(kind)


# (kind, idle advance cycles ahead of the frame, advance toggles)
PLAN = [
    ("random", 3, False),
    ("rails", 0, False),
    ("small", 1, False),
    ("step", 2, False),
    ("tone", 511, False),
    ("constant", 512, False),
    ("random", 513, False),
    ("small", 0, True),
    ("rails", 7, True),
    ("impulse", 300, True),
    ("random", 0, True),
    ("tone", 0, False),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1024)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases" / "fft")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    inputs = []
    expected = []
    schedule = []
    for number, (kind, gap, toggle) in enumerate(PLAN):
        re, im = make_frame(kind, rng)
        out_re, out_im = fft(re, im)

        # check the whole transform against its chained stages
        stage_re, stage_im = re, im
        for stage in range(1, 11):
            stage_re, stage_im = fft_stage(stage, stage_re, stage_im)
        if (stage_re, stage_im) != (out_re, out_im):
            print(f"frame {number}: fft() and the chained fft_stage() differ")
            return 1

        info = rng.getrandbits(42)
        inputs += [pack(r, i) for r, i in zip(re, im)]
        expected += [pack(r, i) for r, i in zip(out_re, out_im)]
        schedule.append((gap << 48) | (int(toggle) << 44) | info)
        print(f"frame {number}: {kind}, gap {gap}, advance {'toggling' if toggle else 'high'}")

    (args.out / "input.hex").write_text("".join(f"{w:07x}\n" for w in inputs))
    (args.out / "expected.hex").write_text("".join(f"{w:07x}\n" for w in expected))
    (args.out / "schedule.hex").write_text("".join(f"{w:016x}\n" for w in schedule))
    print(f"wrote {len(PLAN)} frames to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
