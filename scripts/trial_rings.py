#!/usr/bin/env python3
"""Ring against shift-register delay lines, at each depth."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

KIT_MODELS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
CELL_MODELS = [KIT_MODELS / "sg13g2_udp.v", KIT_MODELS / "sg13g2_stdcell.v"]
RTL_FILES = [pathlib.Path("rtl/clock_gate.sv"), pathlib.Path("rtl/fft_delay.sv")]
REPLAY_BENCH = pathlib.Path("tests/units/fft/delay_replay_tb.sv")
REPLAY_TOP = "delay_replay_tb"
TOP = "fft_delay"
STAGE_DEPTHS = [64, 32, 16, 8, 4, 2, 1]

# RING_MIN_DEPTH of each build: the depth itself for a ring, above every depth for a shift register
BUILDS = {"ring": lambda depth: depth, "shift": lambda depth: 128}

STREAM_LINE = re.compile(r"^([01]) ([0-9a-fxz]{8}) ([0-9a-fxz]{8})$")
FLOP = re.compile(r"^sg13g2_s?df\w+$")
CLOCK_GATE = re.compile(r"^sg13g2_\w*lgcp\w*$")
TIE = re.compile(r"^sg13g2_tie\w+$")

# last index of the library's slew tables
MAX_SLEW_NS = 2.5

# parts of a build by cell and instance name, first match wins
PARTS = [
    ("word registers", FLOP, re.compile(r"^g_ring\.(g_word\[|word_)")),
    ("word clock gates", CLOCK_GATE, re.compile(r"^g_ring\.g_word\[")),
    ("write pointer", FLOP, re.compile(r"^g_ring\.pointer\b")),
    ("output register", FLOP, re.compile(r"^g_ring\.out_")),
    ("shift registers", FLOP, re.compile(r"^g_shift\.")),
    ("line clock gate", CLOCK_GATE, re.compile(r"")),
    ("select and buffers", re.compile(r""), re.compile(r"")),
]
INPUT_PARTS = [
    ("clock input", re.compile(r"^clk$")),
    ("write bus", re.compile(r"^delay_in\[")),
    ("other inputs", re.compile(r"")),
]


class TrialError(Exception):
    pass


def say(text):
    print(f"trial rings: {text}", flush=True)


def run(command, log, env=None, cwd=None):
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env, cwd=cwd)
        except OSError as error:
            raise TrialError(f"{command[0]} not started: {error}")
    return result.returncode, time.monotonic() - started


def tail(log, count=15):
    lines = pathlib.Path(log).read_text(errors="replace").splitlines()
    return "\n".join(lines[-count:])


# stream capture from the top-level testbench

def read_stream(path, window):
    if not path.is_file():
        raise TrialError(f"stream {path} missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = STREAM_LINE.match(line.strip())
        if not match:
            raise TrialError(f"{path} line {number} unparsed: {line[:60]!r}")
        rows.append(match.groups())
    if len(rows) != window:
        raise TrialError(f"{path} holds {len(rows)} cycles, {window} expected")
    return rows


def check_stream(rows, depth):
    """The captured delay_out must be delay_in of depth advances before, which
    shows that the probe samples the words that the registers take."""
    written = []
    checked = 0
    for index, (advance, word_in, _) in enumerate(rows):
        if advance != "1":
            continue
        written.append(word_in)
        if len(written) >= depth and index + 1 < len(rows):
            checked += 1
            if rows[index + 1][2] != written[-depth]:
                raise TrialError(f"captured delay_out of depth {depth} at cycle {index + 1} is {rows[index + 1][2]}, "
                                 f"delay_in of {depth} advances before is {written[-depth]}")
    if checked == 0:
        raise TrialError(f"captured stream of depth {depth} has no checked output")
    return len(written), checked


def capture(args):
    stream_dir = args.out / "stream"
    stream_dir.mkdir(parents=True, exist_ok=True)
    for old in stream_dir.glob("delay_*.txt"):
        old.unlink()
    log = stream_dir / "capture.log"
    command = shlex.split(args.capture_command) + [f"+stream_dir={stream_dir}", f"+stream_cycles={args.window}"]
    say(f"capturing {args.window} core cycles of the workload test into {stream_dir}")
    status, seconds = run(command, log)
    if status != 0:
        raise TrialError(f"capture run exit {status}, see {log}:\n{tail(log)}")
    text = log.read_text(errors="replace")
    if "BENCH PASS" not in text:
        raise TrialError(f"workload test did not pass in the capture run, see {log}")
    opens = re.search(r"window opens at core cycle (\d+)", text)
    closes = re.search(r"window closes at core cycle (\d+), (\d+) cycles written", text)
    if not opens or not closes or int(closes.group(2)) != args.window:
        raise TrialError(f"capture window incomplete, see {log}")
    window = {"first": int(opens.group(1)), "last": int(closes.group(1)), "cycles": args.window}
    say(f"window: core cycles {window['first']} to {window['last']} of the workload test ({seconds:.0f} s)")

    stages = {}
    for depth in STAGE_DEPTHS:
        rows = read_stream(stream_dir / f"delay_{depth}.txt", args.window)
        advances, checked = check_stream(rows, depth)
        words = [int(word, 16) for _, word, _ in rows if "x" not in word and "z" not in word]
        toggles = sum(bin(a ^ b).count("1") for a, b in zip(words, words[1:]))
        stages[depth] = {"advances": advances, "bus_toggles_per_cycle": toggles / len(rows)}
        say(f"stream of depth {depth}: {advances} advances, {toggles / len(rows):.2f} write-bus toggles a cycle, "
            f"captured output checked at {checked} cycles")
    return window, stages


# synthesis, replay and power of one build

def synthesize(args, folder, depth, build):
    log = folder / "synth.log"
    env = dict(os.environ,
               TRIAL_OUT=str(folder),
               TRIAL_TOP=TOP,
               TRIAL_PARAMETERS=f"DEPTH={depth} RING_MIN_DEPTH={BUILDS[build](depth)}",
               TRIAL_SDC=str(args.out / "clock.sdc"),
               TRIAL_FILE_LIST=str(args.out / "files.txt"),
               TRIAL_THREADS=str(args.synth_threads))
    netlist = folder / "synth.v"
    netlist.unlink(missing_ok=True)
    status, seconds = run(shlex.split(args.synth_command), log, env=env)
    if status != 0 or not netlist.is_file():
        raise TrialError(f"{build} {depth}: synthesis exit {status}, see {log}:\n{tail(log)}")
    if not re.search(rf"^module {TOP}\b", netlist.read_text(), re.M):
        raise TrialError(f"{build} {depth}: no module {TOP} in {netlist}")
    say(f"{build} {depth}: synthesized ({seconds:.0f} s)")
    return netlist


def replay(args, folder, depth, netlist, label):
    for path in CELL_MODELS + [REPLAY_BENCH, netlist]:
        if not pathlib.Path(path).is_file():
            raise TrialError(f"{label}: {path} missing")
    files = folder / "replay.f"
    files.write_text("\n".join(str(path) for path in CELL_MODELS + [netlist, REPLAY_BENCH]) + "\n")
    vcd = folder / "activity.vcd"
    vcd.unlink(missing_ok=True)
    stream = args.stream_dir / f"delay_{depth}.txt"
    log = folder / "replay.log"
    command = shlex.split(args.replay_command.format(files=files, top=REPLAY_TOP)) + [
        f"+depth={depth}", f"+stream={stream}", f"+vcd={vcd}", f"+period_ns={args.period}"]
    status, seconds = run(command, log)
    text = log.read_text(errors="replace")
    passed = re.search(rf"^REPLAY PASS depth {depth}: (\d+) outputs checked", text, re.M)
    if status != 0 or not passed:
        faults = [line for line in text.splitlines() if "replay:" in line or "REPLAY" in line]
        raise TrialError(f"{label}: netlist does not delay by {depth} advances (exit {status}), see {log}:\n"
                         + "\n".join(faults[-12:]))
    if not vcd.is_file() or vcd.stat().st_size == 0:
        raise TrialError(f"{label}: no activity dump {vcd}")
    say(f"{label}: delay of {depth} checked at {passed.group(1)} outputs, "
        f"{vcd.stat().st_size / 1e6:.0f} MB of activity ({seconds:.0f} s)")
    return vcd


def read_numbers(path, fields, label):
    if not path.is_file():
        raise TrialError(f"{label}: {path} missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != fields:
            raise TrialError(f"{label}: {path} line {number} unparsed: {line[:80]!r}")
        try:
            rows.append([words[0], words[1]] + [float(word) for word in words[2:]] if fields > 4
                        else [words[0]] + [float(word) for word in words[1:]])
        except ValueError:
            raise TrialError(f"{label}: {path} line {number} unparsed: {line[:80]!r}")
    if not rows:
        raise TrialError(f"{label}: {path} is empty")
    return rows


def measure(args, folder, netlist, vcd, label):
    for old in ("annotation.rpt", "slew.txt", "power.rpt", "power.json", "instances.txt", "inputs.txt"):
        (folder / old).unlink(missing_ok=True)
    env = dict(os.environ,
               POWER_OUT=str(folder),
               POWER_NETLIST=str(netlist),
               POWER_TOP=TOP,
               POWER_VCD=str(vcd),
               POWER_SCOPE=f"{REPLAY_TOP}/dut",
               POWER_PERIOD=str(args.period))
    log = folder / "power.log"
    status, seconds = run(shlex.split(args.power_command), log, env=env)
    if status != 0 or re.search(r"^Error", log.read_text(errors="replace"), re.M):
        raise TrialError(f"{label}: power run exit {status}, see {log}:\n{tail(log)}")

    # cells, area and power of each instance
    instances = read_numbers(folder / "instances.txt", 7, label)
    cells = {name: cell for name, cell, *_ in instances}

    # Pins without activity would be priced at a guessed rate, so only tie cells may lack it.
    annotation = (folder / "annotation.rpt").read_text() if (folder / "annotation.rpt").is_file() else ""
    annotated = re.search(r"^vcd\s+(\d+)$", annotation, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", annotation, re.M)
    if not annotated or not unannotated:
        raise TrialError(f"{label}: activity annotation report unparsed, see {folder / 'annotation.rpt'}")
    pins = annotation.split("Unannotated pins:", 1)[1].split() if "Unannotated pins:" in annotation else []
    if len(pins) != int(unannotated.group(1)):
        raise TrialError(f"{label}: {unannotated.group(1)} unannotated pins counted, {len(pins)} listed")
    unpriced = [pin for pin in pins if not TIE.match(cells.get(pin.rsplit("/", 1)[0], ""))]
    if int(annotated.group(1)) == 0 or unpriced:
        raise TrialError(f"{label}: {int(annotated.group(1))} pins annotated from the dump, "
                         f"{len(unpriced)} left unannotated, such as {unpriced[:3]}")

    # Power read off the tables' ends would be extrapolated.
    slowest = read_numbers(folder / "slew.txt", 2, label)[0]
    if slowest[1] > MAX_SLEW_NS:
        raise TrialError(f"{label}: slew of {slowest[1]:.2f} ns at {slowest[0]}, past the library's tables")

    # design totals, which the instances must add up to
    try:
        design = json.loads((folder / "power.json").read_text())["Total"]
    except (OSError, ValueError, KeyError) as error:
        raise TrialError(f"{label}: power report unparsed ({error})")
    instance_total = sum(row[6] for row in instances)
    if abs(instance_total - design["total"]) > 1e-3 * design["total"]:
        raise TrialError(f"{label}: instances add up to {instance_total:.4e} W, the design to {design['total']:.4e} W")

    inputs = read_numbers(folder / "inputs.txt", 4, label)
    parts = {part[0]: 0.0 for part in PARTS + INPUT_PARTS}
    for name, cell, _, _, _, _, total in instances:
        part = next(part for part, kinds, names in PARTS if kinds.match(cell) and names.match(name))
        parts[part] += total
    for port, _, _, power in inputs:
        part = next(part for part, pattern in INPUT_PARTS if pattern.match(port))
        parts[part] += power

    figures = {
        "cells": len(instances),
        "flops": sum(1 for _, cell, *_ in instances if FLOP.match(cell)),
        "gates": sum(1 for _, cell, *_ in instances if CLOCK_GATE.match(cell)),
        "area": sum(row[2] for row in instances),
        "internal": design["internal"] * 1e6,
        "switching": design["switching"] * 1e6,
        "inputs": sum(row[3] for row in inputs) * 1e6,
        "leakage": design["leakage"] * 1e6,
        "annotated": int(annotated.group(1)),
        "unannotated": int(unannotated.group(1)),
        "slowest_slew": slowest[1],
        "parts": {name: power * 1e6 for name, power in parts.items()},
    }
    figures["total"] = figures["internal"] + figures["switching"] + figures["inputs"] + figures["leakage"]
    (folder / "figures.json").write_text(json.dumps(figures, indent=2) + "\n")
    say(f"{label}: {figures['total']:.1f} uW, {figures['cells']} cells, "
        f"{figures['unannotated']} pins unannotated ({seconds:.0f} s)")
    return figures


def trial_build(args, depth, build):
    label = f"{build} {depth}"
    folder = args.out / f"{build}_{depth}"
    folder.mkdir(parents=True, exist_ok=True)
    netlist = synthesize(args, folder, depth, build)
    vcd = replay(args, folder, depth, netlist, label)
    return measure(args, folder, netlist, vcd, label)


# summary

def summary_text(args, window, stages, results):
    depths = args.depths
    lines = [
        "Ring against shift-register delay lines",
        "",
        f"Activity: workload test, core cycles {window['first']} to {window['last']} ({window['cycles']} cycles from "
        f"the first FFT input), replayed into each netlist at {args.period} ns.",
        "Power: typical corner (1.20 V, 25 C), in uW, without parasitics. Every clock pin is given a built tree's",
        "slew of 0.18 ns, but the tree's own power is not counted. The input column is the switching of the",
        "module's input nets (clock, write bus) at their pin loads, which the power report leaves out.",
        "",
        f"{'depth':>5}  {'build':<5}  {'cells':>5}  {'flops':>5}  {'gates':>5}  {'area um2':>9}  {'internal':>8}  "
        f"{'switching':>9}  {'input':>7}  {'leakage':>7}  {'total':>8}",
    ]
    for depth in depths:
        for build in BUILDS:
            f = results[(depth, build)]
            lines.append(f"{depth:>5}  {build:<5}  {f['cells']:>5}  {f['flops']:>5}  {f['gates']:>5}  {f['area']:>9.1f}  "
                         f"{f['internal']:>8.1f}  {f['switching']:>9.1f}  {f['inputs']:>7.1f}  {f['leakage']:>7.2f}  "
                         f"{f['total']:>8.1f}")
    lines += ["", "Saving of the ring against the shift register", "",
              f"{'depth':>5}  {'advances':>8}  {'shift uW':>8}  {'ring uW':>8}  {'saving uW':>9}  {'saving':>7}  "
              f"{'area':>7}"]
    for depth in depths:
        ring, shift = results[(depth, "ring")], results[(depth, "shift")]
        saving = shift["total"] - ring["total"]
        area = (ring["area"] - shift["area"]) / shift["area"] * 100
        lines.append(f"{depth:>5}  {stages[depth]['advances']:>8}  {shift['total']:>8.1f}  {ring['total']:>8.1f}  "
                     f"{saving:>9.1f}  {saving / shift['total'] * 100:>6.1f}%  {area:>+6.1f}%")
    names = [part[0] for part in PARTS + INPUT_PARTS]
    lines += ["", "Power of the rings by part (uW)", "",
              f"{'part':<20}" + "".join(f"{depth:>9}" for depth in depths)]
    for name in names:
        values = [results[(depth, "ring")]["parts"][name] for depth in depths]
        if any(abs(value) >= 0.05 for value in values):
            lines.append(f"{name:<20}" + "".join(f"{value:>9.1f}" for value in values))
    lines.append(f"{'total':<20}" + "".join(f"{results[(depth, 'ring')]['total']:>9.1f}" for depth in depths))
    lines += ["", "Pins annotated from the activity dump, left unannotated, and the slowest slew (ns)", "",
              f"{'depth':>5}  {'build':<5}  {'annotated':>9}  {'unannotated':>11}  {'slew':>5}"]
    for depth in depths:
        for build in BUILDS:
            f = results[(depth, build)]
            lines.append(f"{depth:>5}  {build:<5}  {f['annotated']:>9}  {f['unannotated']:>11}  {f['slowest_slew']:>5.2f}")
    return "\n".join(lines) + "\n"


def command_run(args):
    args.out.mkdir(parents=True, exist_ok=True)
    args.stream_dir = args.out / "stream"
    unknown = [depth for depth in args.depths if depth not in STAGE_DEPTHS or depth < 2]
    if unknown:
        raise TrialError(f"no ring of depth {unknown[0]}: depths are {STAGE_DEPTHS[:-1]}")
    missing = [str(path) for path in RTL_FILES + CELL_MODELS + [REPLAY_BENCH] if not pathlib.Path(path).is_file()]
    if missing:
        raise TrialError(f"{missing[0]} missing")
    (args.out / "summary.txt").unlink(missing_ok=True)

    window, stages = capture(args)

    # one clock at the core period, and the module's sources
    (args.out / "clock.sdc").write_text(f"create_clock -name clk -period {args.period} [get_ports clk]\n")
    (args.out / "files.txt").write_text("\n".join(str(path) for path in RTL_FILES) + "\n")

    jobs = [(depth, build) for depth in args.depths for build in BUILDS]
    say(f"{len(jobs)} builds, {args.jobs} at a time")
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(trial_build, args, depth, build): (depth, build) for depth, build in jobs}
        for future in concurrent.futures.as_completed(futures):
            depth, build = futures[future]
            try:
                results[(depth, build)] = future.result()
            except TrialError as error:
                failures.append(str(error))
                say(f"FAIL {error}")
    if failures:
        raise TrialError(f"{len(failures)} of {len(jobs)} builds failed")

    text = summary_text(args, window, stages, results)
    (args.out / "summary.txt").write_text(text)
    (args.out / "results.json").write_text(json.dumps(
        {"window": window, "stages": {str(depth): value for depth, value in stages.items()},
         "builds": {f"{build}_{depth}": value for (depth, build), value in results.items()}}, indent=2) + "\n")
    print(text, flush=True)
    say(f"summary in {args.out / 'summary.txt'}")


def command_replay(args):
    args.out.mkdir(parents=True, exist_ok=True)
    if not args.netlist.is_file():
        raise TrialError(f"netlist {args.netlist} missing")
    replay(args, args.out, args.depth, args.netlist, f"replay of {args.netlist} at depth {args.depth}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    full = commands.add_parser("run", help="capture, synthesize, replay and measure every build")
    full.add_argument("--out", type=pathlib.Path, required=True)
    full.add_argument("--depths", type=lambda text: [int(word) for word in text.split()], required=True)
    full.add_argument("--window", type=int, required=True, help="core cycles captured from the first FFT input")
    full.add_argument("--period", type=float, required=True, help="core clock period in ns")
    full.add_argument("--jobs", type=int, default=3)
    full.add_argument("--synth-threads", type=int, default=2)
    full.add_argument("--capture-command", required=True)
    full.add_argument("--synth-command", required=True)
    full.add_argument("--replay-command", required=True, help="with {files} and {top}")
    full.add_argument("--power-command", required=True)

    single = commands.add_parser("replay", help="replay one depth's stream into one netlist")
    single.add_argument("--out", type=pathlib.Path, required=True)
    single.add_argument("--depth", type=int, required=True)
    single.add_argument("--netlist", type=pathlib.Path, required=True)
    single.add_argument("--stream-dir", type=pathlib.Path, required=True)
    single.add_argument("--period", type=float, required=True)
    single.add_argument("--replay-command", required=True, help="with {files} and {top}")

    args = parser.parse_args()
    try:
        if args.command == "run":
            command_run(args)
        else:
            command_replay(args)
    except TrialError as error:
        say(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
