#!/usr/bin/env python3
"""Fail a stage on what its log and reports show."""

import argparse
import pathlib
import re
import sys

# messages of the synthesis and layout tools that stop the flow
SDC_MISSES = [
    r"\[WARNING STA-0366\]",         # an object not found
    r"\[WARNING STA-0471\]",         # an exception on an empty list
    r"\[WARNING STA-3486\]",         # a query that keeps nothing
    r"not found\.",
    r"\[SDC-002\]",                  # synthesis could not run an SDC line
]
PLACEMENT_FAULTS = [
    r"\[ERROR DPL-",
    r"\[ERROR PDN-",
    r"\[ERROR PPL-",
    r"\[ERROR PSM-",
    r"\[ERROR ODB-",
    r"overlap",
]
# SDC-002 on the DISP filter is expected: the macro has no cell before mapping.
SDC_ALLOWED = [r"ref_name of a register that has no cell yet"]


def scan(log_text, patterns, allowed=()):
    found = []
    for line in log_text.splitlines():
        if any(re.search(pattern, line) for pattern in patterns):
            if not any(re.search(pattern, line) for pattern in allowed):
                found.append(line.strip())
    return found


def check_setup(report, asynchronous):
    faults = []
    text = report.read_text()
    blocks = re.split(r"(?m)^Warning: ", text)
    for block in blocks[1:]:
        lines = block.strip().splitlines()
        head = lines[0]
        names = [line.strip() for line in lines[1:] if line.strip()]
        if "missing set_input_delay" in head:
            names = [name for name in names if name not in asynchronous]
            if names:
                faults.append(f"inputs without a delay: {' '.join(names)}")
        else:
            faults.append(f"{head} {' '.join(names[:5])}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--log", required=True, type=pathlib.Path)
    parser.add_argument("--reports", type=pathlib.Path)
    parser.add_argument("--asynchronous-inputs", default="")
    args = parser.parse_args()

    print(f"check_logs: {args.stage}: reading {args.log}")
    if not args.log.is_file():
        print(f"check_logs: FAIL: no log {args.log}")
        return 1
    text = args.log.read_text(errors="replace")
    faults = [f"constraint: {line}" for line in scan(text, SDC_MISSES, SDC_ALLOWED)]

    if args.stage in ("floorplan", "place"):
        faults += [f"layout: {line}" for line in scan(text, PLACEMENT_FAULTS)]
    if args.stage == "place":
        for net in ("VDD", "VSS"):
            if f"All shapes on net {net} are connected" not in text:
                faults.append(f"supply: no proof that {net} is connected")
        report = args.reports / "check_setup.rpt"
        if not report.is_file():
            faults.append(f"timing: no report {report}")
        else:
            faults += [f"timing: {fault}" for fault in check_setup(report, args.asynchronous_inputs.split())]

    for fault in faults:
        print(f"check_logs: {fault}")
    if faults:
        print(f"check_logs: FAIL: {args.stage}, {len(faults)} faults")
        return 1
    print(f"check_logs: PASS: {args.stage}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
