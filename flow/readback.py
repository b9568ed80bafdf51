#!/usr/bin/env python3
"""Read-back report of the hand-off views"""

import argparse
import csv
import pathlib
import re
import sys

STEPS = ["views", "slow", "typ", "fast"]


class ReadbackError(Exception):
    pass


def say(text):
    print(f"readback: {text}", flush=True)


def session(parts, logs, step):
    part = parts / f"{step}.rpt"
    log = logs / f"readback_{step}.log"
    for path in (part, log):
        if not path.is_file():
            raise ReadbackError(f"no {path}")
    lines = part.read_text().splitlines()
    failed = [line for line in lines if line.startswith("FAIL")]
    if failed:
        raise ReadbackError(f"session {step}: {failed[0]}")
    if not lines or lines[-1] != f"done {step}":
        raise ReadbackError(f"session {step} did not finish (last line: {lines[-1] if lines else 'none'})")

    # Errors fail every session. The timing sessions must also read the SDC
    # and SPEF without a warning, because an object that the timer can't find
    # is only a warning.
    messages = [line.strip() for line in log.read_text(errors="replace").splitlines()
                if re.match(r"\s*(\[(ERROR|WARNING)\b|Error:)", line)]
    errors = [line for line in messages if not line.startswith("[WARNING")]
    if errors:
        raise ReadbackError(f"session {step}: {errors[0]}")
    if step != "views" and messages:
        raise ReadbackError(f"session {step}: {messages[0]}")
    return lines[:-1], messages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, help="name of the grade in the sign-off record")
    parser.add_argument("--parts", type=pathlib.Path, required=True, help="folder of the sessions' results")
    parser.add_argument("--logs", type=pathlib.Path, required=True, help="folder of the sessions' logs")
    parser.add_argument("--record", type=pathlib.Path, default=pathlib.Path("runs/signoff.csv"))
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    try:
        report = [f"Read-back of the {args.grade} hand-off views", ""]
        slacks, view_warnings = [], []
        for step in STEPS:
            lines, messages = session(args.parts, args.logs, step)
            report += [line for line in lines if not line.startswith(("slack ", "insertion "))]
            slacks += [line.split() for line in lines if line.startswith("slack ")]
            report += [f"insertion (no derates): {' '.join(line.split()[1:])}" for line in lines
                       if line.startswith("insertion ")]
            if step == "views":
                view_warnings = messages
            say(f"session {step} read back")
        if view_warnings:
            report += ["", "Warnings of the views session:"] + [f"  {line}" for line in view_warnings]

        # slack of every mode and corner on the hand-off views
        if len(slacks) != 6:
            raise ReadbackError(f"{len(slacks)} slack lines for 3 corners and 2 modes")
        report += ["", "mode   corner  setup (ns)  hold (ns)"]
        for _, mode, corner, _, setup, _, hold in slacks:
            report.append(f"{mode:6} {corner:7} {float(setup):10.3f} {float(hold):10.3f}")
            say(f"{mode} {corner}: setup {setup} ns, hold {hold} ns")

        # against the sign-off record, which holds the worst of each over every mode and corner
        with open(args.record) as record_file:
            record = {row["figure"]: float(row["value"]) for row in csv.DictReader(record_file)
                      if row["name"] == args.grade}
        report += ["", "check   hand-off views (ns)  sign-off record (ns)  difference (ns)"]
        for check, column, figure in (("setup", 4, "setup_slack_ns"), ("hold", 6, "hold_slack_ns")):
            if figure not in record:
                raise ReadbackError(f"{args.record} has no {figure} for {args.grade}")
            worst = min(float(line[column]) for line in slacks)
            difference = round(worst - record[figure], 3) + 0.0
            report.append(f"{check:7} {worst:19.3f} {record[figure]:21.3f} {difference:+16.3f}")
            say(f"worst {check} {worst:.3f} ns, sign-off record {record[figure]:.3f} ns")

        report += ["", "Not read back: the GDS, the scan description (checked by the scan shift",
                   "simulation), and the Liberty views' timing arcs beyond the clock to bin_valid."]
        args.out.write_text("\n".join(report) + "\n")
    except (ReadbackError, OSError, ValueError, KeyError) as error:
        print(f"FAIL readback: {error}", flush=True)
        return 1
    say(f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
