#!/usr/bin/env python3
"""Four-state reset run: file lists for the RTL or a netlist, and the verdict on its log."""

import argparse
import json
import os
import pathlib
import re
import sys

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog" / name for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
SRAM_MODELS = [KIT / "sg13g2_sram/verilog" / name for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
)]
CLOCK_GATE_MODEL = pathlib.Path("tests/units/models/sg13g2_slgcp_1.sv")
TESTBENCH = pathlib.Path("tests/units/four_state/four_state_tb.sv")

# Data outputs are qualified by bin_valid and may be unknown before the first bin.
CONTROL_OUTPUTS = {"bin_valid", "scan_out"}
DATA_OUTPUTS = {"bin_value", "bin_index", "bin_tag"}


class CheckError(Exception):
    pass


def say(text):
    print(f"four state: {text}", flush=True)


def top_outputs(design):
    top = json.loads(design.read_text())["top"]
    sources = [pathlib.Path(path) for path in json.loads(design.read_text())["files"]]
    for source in sources:
        text = source.read_text()
        match = re.search(rf"^module\s+{top}\b(.*?)\);", text, re.M | re.S)
        if match:
            return set(re.findall(r"output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", match.group(1)))
    raise CheckError(f"top {top} not found in the files of {design}")


def prepare(args):
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "files.f").unlink(missing_ok=True)
    outputs = top_outputs(args.design)
    unclassified = outputs - CONTROL_OUTPUTS - DATA_OUTPUTS
    if unclassified:
        raise CheckError(f"outputs neither control nor data: {', '.join(sorted(unclassified))}")
    if args.netlist:
        design_files = [args.netlist]
        models = CELL_MODELS
        say(f"netlist {args.netlist} with the kit's cell models")
    else:
        design_files = [pathlib.Path(path) for path in json.loads(args.design.read_text())["files"]]
        models = [CLOCK_GATE_MODEL]
        say(f"RTL of {args.design}, {len(design_files)} files")
    files = list(SRAM_MODELS) + list(models) + design_files + [TESTBENCH]
    missing = [str(path) for path in files if not pathlib.Path(path).is_file()]
    if missing:
        raise CheckError(f"missing input {missing[0]}")
    (args.out / "files.f").write_text("\n".join(["+define+FUNCTIONAL"] + [str(path) for path in files]) + "\n")
    say(f"control outputs {', '.join(sorted(CONTROL_OUTPUTS))}; data outputs {', '.join(sorted(DATA_OUTPUTS))}")
    say(f"simulation files in {args.out / 'files.f'}")


def verdict(args):
    try:
        lines = args.log.read_text(errors="replace").splitlines()
    except OSError as error:
        raise CheckError(f"no simulation log ({error})")
    faults = [line.strip() for line in lines
              if re.search(r"\$error|\bERROR\b|Error:|Assertion failed|FOUR STATE FAIL|FATAL|%Error", line, re.IGNORECASE)]
    for line in lines:
        if "control output" in line and " is " in line:
            say(line.strip())
    if faults:
        raise CheckError(f"simulation: {faults[0]}")
    summary = {}
    for line in lines:
        match = re.match(r"output (\w+) (control|data): (\d+) of (\d+) samples unknown in reset, (\d+) of (\d+) after release", line.strip())
        if match:
            name, kind = match.group(1), match.group(2)
            summary[name] = (kind, *map(int, match.groups()[2:]))
    for name in sorted(CONTROL_OUTPUTS | DATA_OUTPUTS):
        if name not in summary:
            raise CheckError(f"no summary line for {name}")
        kind, reset_unknown, reset_samples, unknown, samples = summary[name]
        expected_kind = "control" if name in CONTROL_OUTPUTS else "data"
        if kind != expected_kind:
            raise CheckError(f"{name} judged as {kind}, is {expected_kind}")
        say(f"{name} ({kind}): {reset_unknown} of {reset_samples} samples unknown in reset, "
            f"{unknown} of {samples} after release")
        if kind == "control" and (reset_unknown or unknown or samples == 0):
            raise CheckError(f"control output {name} is unknown after reset")
    closing = [line.strip() for line in lines if line.strip()]
    if not closing or closing[-1] != "FOUR STATE PASS":
        raise CheckError(f"no closing pass line (last: {closing[-1] if closing else 'empty log'})")
    print("FOUR STATE PASS", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "verdict"])
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"))
    parser.add_argument("--netlist", type=pathlib.Path, help="a netlist in place of the RTL")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/scripts/four_state/rtl"))
    parser.add_argument("--log", type=pathlib.Path, help="simulation log, for the verdict")
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            prepare(args)
        else:
            if args.log is None:
                raise CheckError("the verdict needs --log")
            verdict(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL four state: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
