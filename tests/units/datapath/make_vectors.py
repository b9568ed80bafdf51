#!/usr/bin/env python3
# Datapath unit vectors

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import ascan_model as model  # noqa: E402

MASK48 = (1 << 48) - 1


def write_hex(path, values, bits):
    digits = (bits + 3) // 4
    mask = (1 << bits) - 1
    with open(path, "w") as out:
        for value in values:
            out.write(f"{value & mask:0{digits}x}\n")
    print(f"wrote {path.name} ({len(values)} words)")


def info_word(half, mean, tag, zero_bins):
    return (half << 41) | ((mean & 0xFFFF) << 25) | ((tag & 0xFFFF) << 9) | (zero_bins & 0x1FF)


def position_word(base, phase):
    return ((base & 0x1FFF) << 6) | phase


def random_samples(rng, spread):
    return [max(-32768, min(32767, int(rng.gauss(0, spread)))) for _ in range(1024)]


def random_table(rng, entries):
    # Extreme words are mixed in so that saturation and sign handling are reached.
    table = []
    for _ in range(entries):
        if rng.random() < 0.1:
            table.append(rng.choice([0, MASK48 << 16 | 0xFFFF, 0x8000800080008000, 0x7FFF7FFF7FFF7FFF]))
        else:
            table.append(rng.getrandbits(64))
    return table


def registers(c0, c1, c2, c3):
    values = model.cubic_registers(c0, c1, c2, c3)
    return [values["x0"], values["d1"], values["d2"], values["d3"]]


def kremap_vectors(out, taps, rng):
    lines = [
        [0, 1 << 36, 0, 0],
        registers(-4.3, 1.0035, 2.0e-5, -1.0e-8),
        registers(1027.7, -1.0041, -1.5e-6, 2.0e-9),
        [rng.getrandbits(48) for _ in range(4)],
    ]
    regs = []
    expect = []
    for number, line in enumerate(lines):
        regs += line
        regs.append(info_word(number & 1, rng.getrandbits(16), number, 8))
        positions = model.kremap(*line, taps)
        expect += [position_word(base, phase) for base, phase in positions]
    write_hex(out / f"kremap_t{taps}_regs.hex", regs, 48)
    write_hex(out / f"kremap_t{taps}_expect.hex", expect, 19)


def interpolator_vectors(out, taps, rng):
    tables = [model.make_phase_table(taps), random_table(rng, 64)]
    lines = [
        # half, mean, table, position cubic, sample spread
        (0, 113, 0, (-4.3, 1.0035, 2.0e-5, -1.0e-8), 4000),
        (1, -2710, 1, (-2.5, 1.0049, 0.0, 0.0), 9000),
        (0, 30000, 1, (1027.7, -1.0041, -1.5e-6, 2.0e-9), 0),
    ]
    samples = []
    positions = []
    infos = []
    expect = []
    for number, (half, mean, table, cubic, spread) in enumerate(lines):
        if spread:
            line_samples = random_samples(rng, spread)
        else:
            line_samples = [rng.choice([-32768, 32767, -32767, 0]) for _ in range(1024)]
        line_positions = model.kremap(*registers(*cubic), taps)
        samples += line_samples
        positions += [position_word(base, phase) for base, phase in line_positions]
        infos.append(info_word(half, mean, 100 + number, 8))
        expect += model.interpolate(line_samples, mean, line_positions, taps, tables[table])
    write_hex(out / f"interp_t{taps}_tables.hex", tables[0] + tables[1], 64)
    write_hex(out / f"interp_t{taps}_samples.hex", samples, 16)
    write_hex(out / f"interp_t{taps}_positions.hex", positions, 19)
    write_hex(out / f"interp_t{taps}_info.hex", infos, 42)
    write_hex(out / f"interp_t{taps}_expect.hex", expect, 16)


def dispersion_vectors(out, rng):
    tables = [model.make_disp_table(3.1, -1.7), random_table(rng, 512)]
    lines = [(0, 6000), (1, 20000), (1, 0)]
    samples = []
    infos = []
    expect = []
    for number, (table, spread) in enumerate(lines):
        if spread:
            y = random_samples(rng, spread)
        else:
            y = [rng.choice([-32768, 32767, 1, -1]) for _ in range(1024)]
        re, im = model.disperse(y, tables[table])
        samples += y
        infos.append(info_word(number & 1, -number, 200 + number, 8))
        expect += [((r & 0x3FFF) << 14) | (i & 0x3FFF) for r, i in zip(re, im)]
    write_hex(out / "disp_tables.hex", tables[0] + tables[1], 64)
    write_hex(out / "disp_samples.hex", samples, 16)
    write_hex(out / "disp_info.hex", infos, 42)
    write_hex(out / "disp_expect.hex", expect, 28)


def main():
    parser = argparse.ArgumentParser(description="Write the datapath unit vectors.")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "datapath"))
    parser.add_argument("--seed", type=int, default=2024)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    for taps in (4, 5, 6, 7):
        kremap_vectors(out, taps, rng)
        interpolator_vectors(out, taps, rng)
    dispersion_vectors(out, rng)


if __name__ == "__main__":
    main()
