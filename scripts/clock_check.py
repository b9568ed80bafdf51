#!/usr/bin/env python3
"""Clock insertion delay and skew over every sink, at every corner."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import time

MAX_INSERTION_NS = 3.0
MAX_SKEW_NS = 0.6

# corner, cell Liberty suffix, SRAM Liberty suffix
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

SINK = re.compile(r"clock_check sink (\S+) (register|macro) (-?[\d.]+) (-?[\d.]+) (\d+) (\d+) (\d+) (\S+) (\S+)$")
OTHER = [
    ("view", re.compile(r"clock_check view (\S+)$")),
    ("parasitics", re.compile(r"clock_check parasitics (spef \S+|placement)$")),
    ("clock", re.compile(r"clock_check clock (\S+) propagated ([01])$")),
    ("unclocked", re.compile(r"clock_check unclocked (register|macro) (\S+) clocks (\d+)$")),
    ("done", re.compile(r"clock_check done (\S+) (\d+)$")),
]
TOOL_FAULT = re.compile(r"^(Error|\[ERROR)|Segmentation fault|Abort", re.IGNORECASE)
SEQUENTIAL_MASTER = re.compile(r"^(sg13g2_s?df\w*|sg13g2_dl[hl]\w*|RM_IHPSG13\w+)$")


class CheckError(Exception):
    pass


def say(text):
    print(f"clock check: {text}", flush=True)


def run_corner(corner, args, out_dir):
    cell_suffix, sram_suffix = CORNERS[corner]
    spef = args.spef.format(corner=corner, library_corner=cell_suffix) if args.spef else ""
    if spef and not pathlib.Path(spef).is_file():
        raise CheckError(f"{corner}: no SPEF {spef}")
    env = dict(os.environ,
               CLOCK_CHECK_CORNER=corner,
               CLOCK_CHECK_CELL_SUFFIX=cell_suffix,
               CLOCK_CHECK_SRAM_SUFFIX=sram_suffix,
               CLOCK_CHECK_LAYOUT=str(args.layout),
               CLOCK_CHECK_SDC=str(args.sdc),
               CLOCK_CHECK_SPEF=spef)
    log_path = out_dir / f"{corner}.log"
    command = [args.timer, "-no_init", "-exit", str(args.script)]
    say(f"{corner}: timing started ({log_path})")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except FileNotFoundError:
        raise CheckError(f"{corner}: timer {args.timer} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{corner}: timer stopped after {args.timeout} s")
    say(f"{corner}: timing finished in {time.monotonic() - start:.0f} s, exit {result.returncode}")
    lines = log_path.read_text(errors="replace").splitlines()
    faults = [line for line in lines if TOOL_FAULT.search(line)]
    if faults:
        raise CheckError(f"{corner}: timer reported: {faults[0]}")
    if result.returncode != 0:
        raise CheckError(f"{corner}: timer exit {result.returncode}, see {log_path}")
    return parse_log(corner, lines)


def parse_log(corner, lines):
    record = {"corner": corner, "sinks": [], "views": [], "clocks": {}, "unclocked": [],
              "parasitics": None, "done": None}
    for line in lines:
        if not line.startswith("clock_check "):
            continue
        match = SINK.match(line)
        if match:
            clock, kind, late, early, buffers, gates, others, root, pin = match.groups()
            record["sinks"].append(dict(clock=clock, kind=kind, late=float(late), early=float(early),
                                        buffers=int(buffers), gates=int(gates), others=int(others),
                                        root=root, pin=pin))
            continue
        for name, pattern in OTHER:
            match = pattern.match(line)
            if match:
                break
        else:
            raise CheckError(f"{corner}: unparsed line: {line}")
        if name == "view":
            record["views"].append(match.group(1))
        elif name == "parasitics":
            record["parasitics"] = match.group(1)
        elif name == "clock":
            record["clocks"][match.group(1)] = match.group(2) == "1"
        elif name == "unclocked":
            record["unclocked"].append(match.group(2))
        else:
            record["done"] = int(match.group(2))
    if record["done"] is None:
        raise CheckError(f"{corner}: the timing script did not finish")
    if record["done"] != len(record["sinks"]):
        raise CheckError(f"{corner}: {record['done']} sinks reported, {len(record['sinks'])} read")
    if record["parasitics"] is None:
        raise CheckError(f"{corner}: no parasitics line")
    return record


def netlist_sequentials(path):
    names = set()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    for line in pathlib.Path(path).read_text(errors="replace").splitlines():
        match = instance.match(line)
        if match and SEQUENTIAL_MASTER.match(match.group(1)):
            names.add(match.group(2).lstrip("\\"))
    return names


def judge(record, clocks, netlist_names):
    faults = []
    corner = record["corner"]
    summary = []
    for pin in record["unclocked"]:
        faults.append(f"{corner}: {pin} is reached by no clock or by several")
    if netlist_names is not None:
        reached = {sink["pin"].rsplit("/", 1)[0] for sink in record["sinks"]}
        for name in sorted(netlist_names - reached)[:10]:
            faults.append(f"{corner}: netlist register {name} has no clocked sink in the layout")
        for name in sorted(reached - netlist_names)[:10]:
            faults.append(f"{corner}: layout sink {name} is not a register or macro of the netlist")
    for clock in clocks:
        sinks = [sink for sink in record["sinks"] if sink["clock"] == clock]
        if not sinks:
            faults.append(f"{corner} {clock}: no sinks found")
            continue
        if not record["clocks"].get(clock, False):
            faults.append(f"{corner} {clock}: clock is not propagated")
        latest = max(sinks, key=lambda sink: sink["late"])
        earliest = min(sinks, key=lambda sink: sink["early"])
        insertion = latest["late"]
        skew = latest["late"] - earliest["early"]
        untreed = [sink for sink in sinks if sink["buffers"] == 0]
        wrong_root = [sink for sink in sinks if sink["root"] != clock]
        row = dict(corner=corner, clock=clock, sinks=len(sinks),
                   macros=sum(sink["kind"] == "macro" for sink in sinks),
                   gated=sum(sink["gates"] > 0 for sink in sinks),
                   untreed=len(untreed), insertion=insertion, skew=skew,
                   latest=latest["pin"], earliest=earliest["pin"])
        summary.append(row)
        if untreed:
            faults.append(f"{corner} {clock}: {len(untreed)} of {len(sinks)} sinks have no clock buffer "
                          f"between port and pin (ideal clock, no tree), e.g. {untreed[0]['pin']}")
        if wrong_root:
            faults.append(f"{corner} {clock}: {len(wrong_root)} sinks trace to {wrong_root[0]['root']}, "
                          f"e.g. {wrong_root[0]['pin']}")
        if insertion > MAX_INSERTION_NS:
            faults.append(f"{corner} {clock}: insertion delay {insertion:.3f} ns over {MAX_INSERTION_NS} ns "
                          f"at {latest['pin']}")
        if skew > MAX_SKEW_NS:
            faults.append(f"{corner} {clock}: skew {skew:.3f} ns over {MAX_SKEW_NS} ns "
                          f"({earliest['pin']} to {latest['pin']})")
    return summary, faults


def write_report(path, args, records, summary, faults):
    lines = [f"layout      {args.layout}",
             f"netlist     {args.netlist or 'not given'}",
             f"limits      insertion {MAX_INSERTION_NS} ns, skew {MAX_SKEW_NS} ns, rising edge, no derate", ""]
    for record in records:
        lines.append(f"{record['corner']:<6} parasitics {record['parasitics']}")
        lines.extend(f"{'':<6} view {view}" for view in record["views"])
    lines.append("")
    lines.append(f"{'corner':<6} {'clock':<9} {'sinks':>6} {'macros':>6} {'gated':>6} {'no tree':>7} "
                 f"{'insertion':>9} {'skew':>7}")
    for row in summary:
        lines.append(f"{row['corner']:<6} {row['clock']:<9} {row['sinks']:>6} {row['macros']:>6} "
                     f"{row['gated']:>6} {row['untreed']:>7} {row['insertion']:>9.3f} {row['skew']:>7.3f}")
    lines.append("")
    for row in summary:
        lines.append(f"{row['corner']} {row['clock']}: latest {row['latest']}, earliest {row['earliest']}")
    lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append("CLOCK CHECK FAIL" if faults else "CLOCK CHECK PASS")
    path.write_text("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, type=pathlib.Path, help="DEF or ODB of the placed or routed block")
    parser.add_argument("--netlist", type=pathlib.Path, help="netlist written beside the layout, for the register count")
    parser.add_argument("--spef", default="", help="SPEF, may hold {corner}; without it placement estimates are used")
    parser.add_argument("--sdc", type=pathlib.Path, default=pathlib.Path("constraints/func.sdc"))
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"))
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/scripts/clock"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each corner")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--script", type=pathlib.Path, default=pathlib.Path(__file__).with_suffix(".tcl"))
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    report = args.out / "clock_check.rpt"
    report.unlink(missing_ok=True)
    try:
        # inputs
        for path in [args.layout, args.sdc, args.design, args.script] + ([args.netlist] if args.netlist else []):
            if not path.is_file():
                raise CheckError(f"missing input {path}")
        corners = args.corners.split(",")
        for corner in corners:
            if corner not in CORNERS:
                raise CheckError(f"unknown corner {corner}")
        clocks = [clock["port"] for clock in json.loads(args.design.read_text())["clocks"]]
        if not clocks:
            raise CheckError(f"no clocks in {args.design}")
        say(f"{args.layout}, clocks {', '.join(clocks)}, corners {', '.join(corners)}, "
            f"parasitics {'from ' + args.spef if args.spef else 'placement estimates'}")
        netlist_names = None
        if args.netlist:
            netlist_names = netlist_sequentials(args.netlist)
            say(f"{len(netlist_names)} registers and macros in {args.netlist}")

        # one timer run for each corner
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {corner: pool.submit(run_corner, corner, args, args.out) for corner in corners}
            records = [futures[corner].result() for corner in corners]

        summary, faults = [], []
        for record in records:
            rows, found = judge(record, clocks, netlist_names)
            summary.extend(rows)
            faults.extend(found)
    except (CheckError, OSError, ValueError, KeyError) as error:
        report.write_text(f"FAIL {error}\nCLOCK CHECK FAIL\n")
        print(f"FAIL clock check: {error}", flush=True)
        return 1

    for line in write_report(report, args, records, summary, faults):
        print(line)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
