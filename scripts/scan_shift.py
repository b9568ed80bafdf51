#!/usr/bin/env python3
"""Scan chains of a netlist: trace them, set up the shift simulation, judge its log."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
from collections import defaultdict

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
CELL_LIBERTY = PLATFORM / "lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
]
CLOCK_GATE_MODEL = pathlib.Path("tests/units/models/sg13g2_slgcp_1.sv")
TESTBENCH = pathlib.Path("tests/units/scan/scan_shift_tb.sv")
TESTBENCH_SHIFT = {"scan_en": 1, "test_mode": 1}

SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\w+$")
CLOCK_GATE = re.compile(r"^sg13g2_\w*lgcp\w*$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


class CheckError(Exception):
    pass


def say(text):
    print(f"scan shift: {text}", flush=True)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.drivers = {}
        self.alias = {}
        self.ports = {}
        self.read(pathlib.Path(path).read_text(errors="replace"))

    def canonical(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def read(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s", text, re.M)
        if len(modules) != 1:
            raise CheckError(f"expected one flat module, found {len(modules)}")
        # Escaped names end at white space and may hold ';', so statements are cut outside them.
        statements, current, index = [], [], 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = re.compile(r"\s").search(text, index)
                end = end.start() if end else len(text)
                current.append(text[index:end] + " ")
                index = end
                continue
            if char == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(char)
            index += 1
        pending_assigns = []
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
                if not match:
                    raise CheckError(f"unparsed port line: {statement[:80]}")
                direction, high, low, names = match.groups()
                for name in names.split(","):
                    self.ports[net_name(name)] = (direction, int(high) + 1 if high else 1)
            elif keyword == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if not match:
                    raise CheckError(f"unparsed assign: {statement[:80]}")
                pending_assigns.append((net_name(match.group(1)), net_name(match.group(2))))
            elif keyword in ("module", "wire", "endmodule") or keyword.startswith("endmodule"):
                continue
            else:
                match = re.match(r"(\w+)\s+(\\\S+ |\w+)\s*\((.*)\)$", statement, re.S)
                if not match:
                    raise CheckError(f"unparsed statement: {statement[:80]}")
                master, name, body = match.groups()
                name = net_name(name)
                self.masters[name] = master
                for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+ |[^()])*)\)", body):
                    expression = expression.strip()
                    if not expression or expression.startswith("{"):
                        continue
                    net = net_name(expression)
                    self.pins[name][pin] = net
        # Assigns join two names of one net; the port name is kept.
        for left, right in pending_assigns:
            self.alias[right] = left
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                net = self.canonical(net)
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def port_bits(self, port):
        direction, width = self.ports.get(port, (None, 0))
        if width == 0:
            raise CheckError(f"netlist has no port {port}")
        return [f"{port}[{bit}]" for bit in range(width)] if width > 1 else [port]

    def following(self, net):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        found, queue, seen = [], [(net, False)], set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.ports and self.ports[net][0] == "output" or re.match(r"scan_out\[\d+\]$", net):
                found.append(("port", net, inverted))
            for name, pin in self.loads.get(net, []):
                master = self.masters[name]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(("flop", name, inverted))
                elif BUFFER.match(master) and pin == "A":
                    queue.append((self.pins[name]["X"], inverted))
                elif master.startswith("sg13g2_and2") and name.startswith("scan_out_gate_") and pin == "A":
                    # the output gate opens with scan_en, which the shift holds high
                    queue.append((self.pins[name]["X"], inverted))
                elif INVERTER.match(master) and pin == "A":
                    queue.append((self.pins[name]["Y"], not inverted))
        return found

    def clock_root(self, flop):
        net = self.pins[flop].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            if net in self.ports:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            name, _pin = driver
            master = self.masters[name]
            if CLOCK_GATE.match(master):
                net = self.pins[name].get("CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.pins[name].get("A")
            else:
                return f"logic:{master}"
        return None


def trace_chains(netlist):
    chains = []
    for index, scan_input in enumerate(netlist.port_bits("scan_in")):
        scan_output = f"scan_out[{index}]"
        flops, inverted, net = [], False, netlist.canonical(scan_input)
        while True:
            reached = [item for item in netlist.following(net)
                       if item[0] == "flop" or item[1] == scan_output]
            if len(reached) != 1:
                names = ", ".join(item[1] for item in reached) or "nothing"
                where = flops[-1] if flops else scan_input
                raise CheckError(f"chain {index}: after {where} the chain reaches {names}")
            kind, name, flipped = reached[0]
            inverted ^= flipped
            if kind == "port":
                break
            if name in flops:
                raise CheckError(f"chain {index}: loop at {name}")
            flops.append(name)
            net = netlist.pins[name].get("Q")
            if net is None:
                raise CheckError(f"chain {index}: {name} has no Q connection")
        clocks = {netlist.clock_root(flop) for flop in flops}
        if len(clocks) != 1 or None in clocks or any(str(clock).startswith("logic:") for clock in clocks):
            raise CheckError(f"chain {index}: clocks {sorted(map(str, clocks))}")
        chains.append(dict(index=index, flops=flops, inverted=inverted, clock=clocks.pop()))
    chained = {flop for chain in chains for flop in chain["flops"]}
    scan_flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)}
    if chained != scan_flops:
        missing = sorted(scan_flops - chained)
        raise CheckError(f"{len(missing)} of {len(scan_flops)} scan flops are in no chain, e.g. {missing[:3]}")
    return chains


def read_description(path, netlist):
    """Chains of a hand-off scan description, checked for form and against the netlist's names."""
    shift, chains = {}, []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "shift" and len(words) == 3 and words[2] in ("0", "1"):
            shift[words[1]] = int(words[2])
        elif re.fullmatch(r"chain \d+ clock \S+ in \S+ out \S+ length \d+", " ".join(words)):
            index, clock, scan_input, scan_output, length = words[1], words[3], words[5], words[7], words[9]
            chains.append(dict(index=int(index), clock=clock, scan_input=scan_input, scan_output=scan_output,
                               length=int(length), flops=[], inverted=False))
        elif len(words) == 2 and words[0].isdigit() and chains:
            chain = chains[-1]
            if int(words[0]) != len(chain["flops"]) + 1:
                raise CheckError(f"{path}:{number}: position {words[0]} out of sequence in chain {chain['index']}")
            chain["flops"].append(words[1])
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if shift != TESTBENCH_SHIFT:
        raise CheckError(f"{path}: shift values {shift}, the testbench shifts with {TESTBENCH_SHIFT}")
    if [chain["index"] for chain in chains] != list(range(len(chains))) or not chains:
        raise CheckError(f"{path}: chains {[chain['index'] for chain in chains]} are not numbered from 0")
    listed = set()
    for chain in chains:
        index = chain["index"]
        if (chain["scan_input"], chain["scan_output"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            raise CheckError(f"{path}: chain {index} runs from {chain['scan_input']} to {chain['scan_output']}")
        if chain["length"] != len(chain["flops"]):
            raise CheckError(f"{path}: chain {index} has length {chain['length']} and lists {len(chain['flops'])} flops")
        for flop in chain["flops"]:
            if not SCAN_FLOP.match(netlist.masters.get(flop, "")):
                raise CheckError(f"{path}: chain {index} lists {flop}, which is no scan flop of the netlist")
            if flop in listed:
                raise CheckError(f"{path}: {flop} is listed twice")
            listed.add(flop)
    return chains


def prepare(args):
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("chains.sv", "probe.sv", "files.f", "chains.txt"):
        (out / stale).unlink(missing_ok=True)
    inputs = [args.netlist, CELL_LIBERTY, CLOCK_GATE_MODEL, TESTBENCH] + [KIT / "sg13g2_sram/verilog" / name for name in SRAM_MODELS]
    for path in inputs + ([args.chains] if args.chains else []):
        if not pathlib.Path(path).is_file():
            raise CheckError(f"missing input {path}")

    # chains from the netlist
    say(f"reading {args.netlist}")
    netlist = Netlist(args.netlist)
    chains = trace_chains(netlist)
    for chain in chains:
        say(f"chain {chain['index']} on {chain['clock']}: {len(chain['flops'])} flops, "
            f"{'inverting' if chain['inverted'] else 'not inverting'}, "
            f"{chain['flops'][0]} to {chain['flops'][-1]}")
    # The description, when given, sets each chain's clock, length and order,
    # and the simulation checks them against the netlist.
    if args.chains:
        if any(chain["inverted"] for chain in chains):
            raise CheckError("the order check needs chains that do not invert")
        say(f"reading {args.chains}")
        traced = chains
        chains = read_description(args.chains, netlist)
        if len(chains) != len(traced):
            raise CheckError(f"{args.chains} describes {len(chains)} chains for {len(traced)} scan inputs")
        for chain, netlist_chain in zip(chains, traced):
            if chain["clock"] != netlist_chain["clock"]:
                raise CheckError(f"chain {chain['index']} is described on {chain['clock']}, "
                                 f"and its flops are clocked from {netlist_chain['clock']}")
            say(f"chain {chain['index']} as described: {chain['clock']}, {chain['length']} flops")
    with open(out / "chains.txt", "w") as order:
        if args.chains:
            order.write(f"description {args.chains}\n")
        for chain in chains:
            order.write(f"chain {chain['index']} {chain['clock']} {len(chain['flops'])}\n")
            order.writelines(f"  {flop}\n" for flop in chain["flops"])
    clock_names = sorted({chain["clock"] for chain in chains})
    if not set(clock_names) <= {"cam_clk", "core_clk"}:
        raise CheckError(f"chains on unexpected clocks {clock_names}")

    # cell models from Liberty, the clock gate aside
    models = out / "cells.v"
    say(f"writing cell models from {CELL_LIBERTY.name}")
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; "
                             "delete sg13g2_slgcp_1 sg13g2_lgcp_1; write_verilog -noattr " + str(models)],
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"), timeout=600)
    if result.returncode != 0 or not models.is_file():
        raise CheckError(f"cell models not written: {result.stderr.strip()[-300:]}")
    defined = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M)) | {"sg13g2_slgcp_1"}
    defined |= {name[:-2] for name in SRAM_MODELS if name.startswith("RM_IHPSG13_") and "core" not in name}
    missing = sorted(set(netlist.masters.values()) - defined)
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")

    # chain table for the testbench
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverted = ", ".join("1'b1" if chain["inverted"] else "1'b0" for chain in chains)
    on_cam = ", ".join("1'b1" if chain["clock"] == "cam_clk" else "1'b0" for chain in chains)
    longest = max(len(chain["flops"]) for chain in chains)
    (out / "chains.sv").write_text(
        f"// Generated by scripts/scan_shift.py from {args.chains or args.netlist}\n\n"
        "package scan_chains;\n"
        f"  localparam int COUNT = {len(chains)};\n"
        f"  localparam int LENGTH [COUNT] = '{{{lengths}}};\n"
        f"  localparam bit INVERTED [COUNT] = '{{{inverted}}};\n"
        f"  localparam bit ON_CAM_CLK [COUNT] = '{{{on_cam}}};\n"
        f"  localparam bit ORDER_CHECK = 1'b{1 if args.chains else 0};\n"
        f"  localparam int MAX_LENGTH = {longest};\n"
        f"  localparam int CODE_BITS = {longest.bit_length()};\n"
        "endpackage\n")

    # Q of every described flop, by chain and position, for the order check
    with open(out / "probe.sv", "w") as probe:
        probe.write(f"// Generated by scripts/scan_shift.py from {args.chains or args.netlist}\n\n"
                    "module scan_probe\n  import scan_chains::*;\n"
                    "  (output wire [COUNT-1:0][MAX_LENGTH-1:0] state);\n\n")
        if args.chains:
            for chain in chains:
                probe.writelines(f"  assign state[{chain['index']}][{position}] = scan_shift_tb.dut.\\{flop} .Q;\n"
                                 for position, flop in enumerate(chain["flops"]))
        else:
            probe.write("  assign state = '0;\n")
        probe.write("\nendmodule\n")
    files = ["+define+FUNCTIONAL"]
    files += [str(KIT / "sg13g2_sram/verilog" / name) for name in SRAM_MODELS]
    files += [str(models), str(CLOCK_GATE_MODEL), str(args.netlist), str(out / "chains.sv"), str(out / "probe.sv"),
              str(TESTBENCH)]
    (out / "files.f").write_text("\n".join(files) + "\n")
    say(f"{len(chains)} chains, {sum(len(chain['flops']) for chain in chains)} flops; "
        f"simulation files in {out / 'files.f'}")


def verdict(args):
    table = (args.out / "chains.txt")
    if not table.is_file():
        raise CheckError(f"no chain table {table}: run the prepare step first")
    expected, names, description = {}, {}, None
    for line in table.read_text().splitlines():
        match = re.match(r"chain (\d+) (\S+) (\d+)$", line)
        if match:
            expected[int(match.group(1))] = int(match.group(3))
            names[int(match.group(1))] = []
        elif line.startswith("description "):
            description = line.split(None, 1)[1]
        elif line.startswith("  ") and names:
            names[max(names)].append(line.strip())
    try:
        lines = args.log.read_text(errors="replace").splitlines()
    except OSError as error:
        raise CheckError(f"no simulation log ({error})")
    faults = [line.strip() for line in lines
              if re.search(r"\$error|\bERROR\b|Error:|Assertion failed|SCAN SHIFT FAIL|FATAL|%Error", line, re.IGNORECASE)]
    # Name the flops that the order check found out of place.
    for line in lines:
        match = re.search(r"chain (\d+): position (\d+) reads position (\S+)", line)
        if match and description:
            index, position = int(match.group(1)), int(match.group(2))
            flop = names[index][position - 1] if position <= len(names.get(index, [])) else "?"
            say(f"chain {index}: {flop}, listed at {position}, reads as position {match.group(3)}")
    if faults:
        raise CheckError(f"simulation: {faults[0]}")
    passed = {}
    for line in lines:
        match = re.search(r"chain (\d+): (\d+) flops, (\d+) bits out, (\d+) mismatches", line)
        if match:
            index, length, bits, mismatches = map(int, match.groups())
            passed[index] = (length, bits, mismatches)
    for index, length in sorted(expected.items()):
        if index not in passed:
            raise CheckError(f"chain {index}: no result in the log")
        simulated, bits, mismatches = passed[index]
        if simulated != length or mismatches or bits == 0:
            raise CheckError(f"chain {index}: {simulated} flops simulated for {length}, {bits} bits, {mismatches} mismatches")
        say(f"chain {index}: {length} flops, {bits} bits out as shifted in")
    if description:
        ordered = {}
        for line in lines:
            match = re.search(r"chain (\d+): (\d+) positions read, (\d+) out of order", line)
            if match:
                ordered[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        for index, length in sorted(expected.items()):
            if index not in ordered:
                raise CheckError(f"chain {index}: no order result in the log")
            read, misplaced = ordered[index]
            if read != length or misplaced:
                raise CheckError(f"chain {index}: {read} positions read for {length}, {misplaced} out of order")
            say(f"chain {index}: every flop at its position in {description}")
    closing = [line.strip() for line in lines if line.strip()]
    if not closing or closing[-1] != "SCAN SHIFT PASS":
        raise CheckError(f"no closing pass line (last: {closing[-1] if closing else 'empty log'})")
    print("SCAN SHIFT PASS", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "verdict"])
    parser.add_argument("--netlist", type=pathlib.Path, default=pathlib.Path("build/ascan/layout/place.v"))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/scripts/scan"))
    parser.add_argument("--log", type=pathlib.Path, help="simulation log, for the verdict")
    parser.add_argument("--chains", type=pathlib.Path, help="hand-off scan description to check the order against")
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            prepare(args)
        else:
            if args.log is None:
                raise CheckError("the verdict needs --log")
            verdict(args)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan shift: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
