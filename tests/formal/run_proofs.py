#!/usr/bin/env python3
"""Formal proofs on the patched RTL"""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

FAULTS_SCRIPT = "tests/faults/faults.py"
HARNESS_DIR = "tests/formal"
CLOCK_GATE_MODEL = "tests/units/models/sg13g2_slgcp_1.sv"
READER = "rtl/line_reader.sv"

# Controls that change an output, in the format of tests/faults/faults.py:
# name, file, text in the RTL, changed text, what the change does
CONTROLS = [
    ("cam_tag_plus_one", "rtl/cam_ingest.sv",
     "        out_tag <= frame_rise ? 16'd0 : tag_count;\n",
     "        out_tag <= frame_rise ? 16'd0 : tag_count + 16'd1;\n",
     "a line's out_tag is one above its count"),
    ("reader_tag_other_half", READER,
     "                      desc_tag[pick_half],\n",
     "                      desc_tag[!pick_half],\n",
     "a line start loads the tag of the other half"),
    ("config_address_unrestored", "rtl/core_config.sv",
     "      end else begin\n        part <= part + 2'd1;\n",
     "      end else begin\n        address[3] <= address[3] ^ (part == 2'd0);\n        part <= part + 2'd1;\n",
     "address[3] inverted at an entry's first word and never restored"),
]

# Each harness reads models from the repository and RTL from the patched
# copy, the reference unit among them. The variant is written beside them.
# Files under "verilog" go through the Verilog frontend for $initstate.
HARNESSES = {
    "reader": {
        "file": "reader_harness.sv",
        "unit": READER,
        "module": "line_reader",
        "verilog": [],
        "models": [],
        "rtl": ["rtl/sync_2ff.sv", READER],
        "multiclock": False,
    },
    "cam": {
        "file": "cam_harness.sv",
        "unit": "rtl/cam_ingest.sv",
        "module": "cam_ingest",
        "verilog": [],
        "models": [],
        "rtl": ["rtl/sync_2ff.sv", "rtl/cam_ingest.sv", "rtl/bg_median.sv",
                "rtl/line_writer.sv", "rtl/sram_2p_512x32.sv"],
        "multiclock": False,
    },
    "config": {
        "file": "config_harness.sv",
        "unit": "rtl/core_config.sv",
        "module": "core_config",
        "verilog": [f"{HARNESS_DIR}/first_step.v"],
        "models": [CLOCK_GATE_MODEL],
        "rtl": ["rtl/clock_gate.sv", "rtl/core_config.sv"],
        "multiclock": True,
    },
}

# name, harness, top, variant (a fault, a control or None), defines, expected
PROOFS = [
    ("reader_line_offered_only", "reader", "reader_miter", "reader_line_offered_only", [], "PASS"),
    ("reader_seen_reset_1", "reader", "reader_miter", "reader_seen_reset_1", [], "PASS"),
    ("reader_older_reset_1", "reader", "reader_miter", "reader_older_reset_1", [], "PASS"),
    ("reader_single_pick_not_0", "reader", "reader_miter", "reader_single_pick_not_0", [], "PASS"),
    ("reader_held0_never_set", "reader", "reader_miter", "reader_held0_never_set", [], "FAIL"),
    ("reader_pick_ignores_held", "reader", "reader_miter", "reader_pick_ignores_held", [], "FAIL"),
    ("held_invariant", "reader", "reader_held", None, [], "PASS"),
    ("held_take_any_half", "reader", "reader_held", "reader_take_any_half", [], "FAIL"),
    ("model_pick_ignores_held", "reader", "reader_model_miter", "reader_pick_ignores_held", ["LEMMAS"], "PASS"),
    ("model_take_unoffered", "reader", "reader_model_miter", "reader_take_unoffered", [], "FAIL"),
    ("cam_tag_unreset", "cam", "cam_miter", "ingest_tag_unreset", ["LEMMAS", "TAG_LEMMAS"], "PASS"),
    ("cam_tag_plus_one", "cam", "cam_miter", "cam_tag_plus_one", ["LEMMAS"], "FAIL"),
    ("reader_tag_split", "reader", "reader_tag_miter", None, ["LEMMAS"], "PASS"),
    ("reader_tag_other_half", "reader", "reader_tag_miter", "reader_tag_other_half", [], "FAIL"),
    ("config_address_flip", "config", "config_miter", "config_address_flip", ["LEMMAS"], "PASS"),
    ("config_address_unrestored", "config", "config_miter", "config_address_unrestored", [], "FAIL"),
]

def changed_text(change, root):
    name, path, old, new, _ = change
    text = (pathlib.Path(root) / path).read_text()
    count = text.count(old)
    if count != 1:
        raise RuntimeError(f"{name}: its text occurs {count} times in {path}, not once")
    return text.replace(old, new)


def rename_module(text, module, new_name):
    pattern = re.compile(rf"^module {module}\b", re.MULTILINE)
    text, count = pattern.subn(f"module {new_name}", text)
    if count != 1:
        raise RuntimeError(f"module {module} declared {count} times, not once")
    return text


def variant_text(variant, harness, source, proof_dir):
    unit = harness["unit"]
    if variant is None:
        return (pathlib.Path(source) / unit).read_text()
    controls = {control[0]: control for control in CONTROLS}
    if variant in controls:
        return changed_text(controls[variant], source)
    fault_file = proof_dir / "fault.sv"
    command = [sys.executable, FAULTS_SCRIPT, "copy", variant, "--root", source,
               "--out", str(fault_file)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not fault_file.exists():
        raise RuntimeError(f"fault copy failed: {result.stderr.strip() or result.stdout.strip()}")
    return fault_file.read_text()


def write_proof(proof, source, out_dir):
    name, harness_name, top, variant, defines, _ = proof
    harness = HARNESSES[harness_name]
    proof_dir = out_dir / name
    if proof_dir.exists():
        shutil.rmtree(proof_dir)
    proof_dir.mkdir(parents=True)

    # copy the models and the reference RTL
    verilog_files = []
    for path in harness["verilog"]:
        shutil.copyfile(path, proof_dir / pathlib.Path(path).name)
        verilog_files.append(pathlib.Path(path).name)
    origins = [pathlib.Path(path) for path in harness["models"]]
    origins += [pathlib.Path(source) / path for path in harness["rtl"]]
    files = []
    for origin in origins:
        shutil.copyfile(origin, proof_dir / origin.name)
        files.append(origin.name)

    # write the variant under its own module name
    module = harness["module"]
    text = variant_text(variant, harness, source, proof_dir)
    variant_file = f"{module}_variant.sv"
    (proof_dir / variant_file).write_text(rename_module(text, module, f"{module}_variant"))
    files.append(variant_file)

    shutil.copyfile(pathlib.Path(HARNESS_DIR) / harness["file"], proof_dir / harness["file"])
    files.append(harness["file"])

    # write the sby file
    options = ["mode prove"]
    if harness["multiclock"]:
        options.append("multiclock on")
    define_options = "".join(f"-D {define} " for define in defines)
    lines = ["[options]", *options, "", "[engines]", "abc pdr", "", "[script]",
             *[f"read_verilog -formal {name}" for name in verilog_files],
             f"read_slang --threads 1 {define_options}{' '.join(files)} --top {top}",
             f"prep -top {top}", "", "[files]", *verilog_files, *files, ""]
    sby_file = proof_dir / f"{name}.sby"
    sby_file.write_text("\n".join(lines))
    return proof_dir, sby_file


def folded_checks(design_file):
    # A property whose condition elaborates to a constant checks nothing, as
    # when it compares two undriven variables that read as X.
    text = design_file.read_text(errors="replace")
    folded = []
    for body in re.findall(r"cell \$check \S+\n(.*?)\n  end", text, re.DOTALL):
        condition = re.search(r"connect \\A (\S+)", body)
        if condition and re.fullmatch(r"\d+'[01xz]+", condition.group(1)):
            flavor = re.search(r'parameter \\FLAVOR "(\w+)"', body)
            source = re.search(r'attribute \\src "([^"]+)"', body)
            folded.append(f"{flavor.group(1) if flavor else 'check'} at "
                          f"{source.group(1) if source else 'an unknown line'}")
    return folded


def read_result(log_file, design_file, return_code):
    if not log_file.exists():
        return "NO LOG", ""
    if design_file.exists():
        folded = folded_checks(design_file)
        if folded:
            return "FOLDED", ", ".join(folded)
    text = log_file.read_text(errors="replace")
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    if not done:
        return "CRASH", ""
    status, code = done[-1]
    if status == "PASS" and code == "0" and return_code == 0:
        if "(abc pdr) returned PASS" not in text:
            return "UNPROVED", ""
        return "PASS", ""
    if status == "FAIL" and code == "2" and return_code == 2:
        failures = re.findall(r"failed assertion \S+ at (\S+) step (\d+)", text)
        if not failures:
            return "CRASH", ""
        location, step = failures[0]
        return "FAIL", f"step {step}, {location}"
    return status, ""


def stop_group(process, signal_number):
    try:
        os.killpg(process.pid, signal_number)
    except ProcessLookupError:
        pass


def run_proof(proof, source, out_dir, timeout):
    name = proof[0]
    start = time.monotonic()
    try:
        proof_dir, sby_file = write_proof(proof, source, out_dir)
    except (OSError, RuntimeError) as error:
        return name, "SETUP", str(error), time.monotonic() - start

    log_file = proof_dir / "sby.log"
    with open(log_file, "w") as log:
        try:
            process = subprocess.Popen(["sby", "-f", "-d", "run", sby_file.name], cwd=proof_dir,
                                       stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            return name, "NO SBY", str(error), time.monotonic() - start
        try:
            return_code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Stop the whole group, since sby leaves yosys-abc running otherwise.
            stop_group(process, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                stop_group(process, signal.SIGKILL)
                process.wait()
            return name, "TIMEOUT", f"after {timeout} s", time.monotonic() - start

    result, detail = read_result(log_file, proof_dir / "run/model/design.il", return_code)
    return name, result, detail, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("names", nargs="*", help="proofs to run, all by default")
    parser.add_argument("--source", default="build/eco2/src", help="patched RTL copy")
    parser.add_argument("--out", default="build/formal", help="folder for sources, sby files and runs")
    parser.add_argument("--timeout", type=float, default=300, help="seconds per proof")
    parser.add_argument("--jobs", type=int, default=4, help="proofs at a time, at most 4")
    parser.add_argument("--list", action="store_true", help="list the proofs and exit")
    args = parser.parse_args()

    if args.list:
        for name, harness, top, variant, defines, expected in PROOFS:
            print(f"{name:28} {top:20} {variant or 'unchanged':28} {expected}")
        return 0

    known = {proof[0] for proof in PROOFS}
    unknown = [name for name in args.names if name not in known]
    if unknown:
        print(f"unknown proof: {' '.join(unknown)}")
        return 1
    selected = [proof for proof in PROOFS if not args.names or proof[0] in args.names]
    expected = {proof[0]: proof[5] for proof in selected}

    if not (pathlib.Path(args.source) / READER).exists():
        print(f"no patched RTL in {args.source}")
        return 1
    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    jobs = max(1, min(args.jobs, 4))

    print(f"running {len(selected)} proofs, {jobs} at a time, {args.timeout:g} s each, on {args.source}",
          flush=True)
    mismatches = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        # start the cam side first, since its runs are the longest
        ordered = sorted(selected, key=lambda proof: proof[1] != "cam")
        futures = [pool.submit(run_proof, proof, args.source, out_dir, args.timeout)
                   for proof in ordered]
        for future in concurrent.futures.as_completed(futures):
            name, result, detail, seconds = future.result()
            verdict = "ok" if result == expected[name] else "MISMATCH"
            if verdict != "ok":
                mismatches.append(name)
            line = f"{name:28} expect {expected[name]:4}  got {result:8} {seconds:7.1f} s  {verdict}"
            print(f"{line}  ({detail})" if detail else line, flush=True)

    if mismatches:
        print(f"FAIL: {len(mismatches)} of {len(selected)} proofs differ from their expectation: "
              f"{' '.join(sorted(mismatches))}")
        return 1
    print(f"PASS: all {len(selected)} proofs as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
