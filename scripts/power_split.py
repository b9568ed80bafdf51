#!/usr/bin/env python3
# Workload power by part of the design

import argparse
import collections
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
parser.add_argument("--out", required=True)
parser.add_argument("--label", default="")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")


def fail(message):
    sys.exit(f"FAIL power split: {message}")


# read pin directions from the LEFs
print("reading pin directions")
directions = {}
lef_files = [os.path.join(platform, "sg13g2_stdcell.lef")] + glob.glob(os.path.join(sram_lef, "RM_IHPSG13_*.lef"))
lef_files += glob.glob(os.path.join(platform, "RM_IHPSG13_*.lef"))
for path in lef_files:
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            directions.setdefault(macro, {})
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            directions[macro][pin] = words[1].lower()
if "sg13g2_buf_1" not in directions:
    fail("no standard-cell LEF read")

# read the per-instance power
print(f"reading {args.instances}")
power = {}
cells = {}
with open(args.instances) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"unexpected header {header}")
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"line {number} has {len(fields)} fields")
        power[fields[0]] = [float(value) for value in fields[2:6]]
        cells[fields[0]] = fields[1]

# read the netlist's instances and connections
print(f"reading {args.netlist}")
text = open(args.netlist).read()
body = text[text.index("module ascan"):]
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
drivers = {}
loads = collections.defaultdict(list)
inputs_of = collections.defaultdict(list)
netlist_cells = {}
for match in instance_pattern.finditer(body):
    cell, name, pins = match.groups()
    if cell in ("module", "input", "output", "wire", "assign", "inout"):
        continue
    name = name.lstrip("\\")
    if cell not in directions:
        fail(f"no LEF view of {cell} ({name})")
    netlist_cells[name] = cell
    for pin, net in pin_pattern.findall(pins):
        nets = [part.strip().lstrip("\\") for part in net.strip("{}").split(",") if part.strip()]
        direction = directions[cell].get(pin)
        if direction is None:
            continue
        for each in nets:
            if direction == "output":
                drivers[each] = (name, pin)
            else:
                loads[each].append((name, pin))
                inputs_of[name].append((pin, each))
print(f"{len(netlist_cells)} instances, {len(drivers)} driven nets")

# Every powered instance must be in the netlist, or the split is incomplete.
missing = [name for name in power if name not in netlist_cells and not cells[name].startswith(("sg13g2_fill", "sg13g2_decap"))]
if missing:
    fail(f"{len(missing)} instances of the power table are not in the netlist, first {missing[0]}")


# memory names of the SRAM wrappers
memory_names = {
    "u_bg_median.u_bg": "BG",
    "u_interpolator.u_phase": "PHASE",
    "u_dispersion.u_disp": "DISP",
    "u_fft.u_d512": "FFT_D512",
    "u_fft.u_d256": "FFT_D256",
    "u_fft.u_d128": "FFT_D128",
}
for bank in range(4):
    memory_names[f"g_bank[{bank}].u_bank"] = f"BANK{bank}"


# name the part of a hierarchical instance
def part_of(name):
    cell = netlist_cells.get(name, cells.get(name, ""))
    if cell.startswith("RM_IHPSG13"):
        return "SRAM " + memory_names.get(name.rsplit(".", 1)[0], name)
    match = re.match(r"u_fft\.g_stage\[(\d+)\]\.g_flops\.u_delay\.", name)
    if match:
        return f"FFT delay {1 << (10 - int(match.group(1)))}"
    top = name.split(".")[0]
    names = {
        "u_fft": "FFT, rest",
        "u_interpolator": "interpolator",
        "u_kremap": "k-remap",
        "u_dispersion": "dispersion",
        "u_log_magnitude": "output",
        "u_bin_output": "output",
        "u_line_reader": "core control",
        "u_core_config": "core control",
        "u_core_reset": "core control",
        "u_cam_ingest": "cam side",
        "u_bg_median": "cam side",
        "u_line_writer": "cam side",
        "u_cam_reset": "cam side",
    }
    if top in names:
        return names[top]
    if top.startswith("g_bank["):
        return "cam side"
    return None


# clock ports, and the cells that the trees are built of
clock_ports = ["core_clk", "cam_clk"]
part_names = {name: part_of(name) for name in netlist_cells if part_of(name)}


def is_tree_cell(name):
    return name not in part_names and re.match(r"sg13g2_(buf|inv)_", netlist_cells[name])


# index the outputs of each instance
outputs_of = collections.defaultdict(list)
for net, (name, pin) in drivers.items():
    outputs_of[name].append(net)

# walk each tree and count the sinks under every tree cell and gate
clock_cells = {}
sink_parts = {}


def walk(net, port, path):
    counts = collections.Counter()
    for name, pin in loads.get(net, []):
        cell = netlist_cells[name]
        if is_tree_cell(name) and name not in path:
            below = collections.Counter()
            for out in outputs_of[name]:
                below += walk(out, port, path | {name})
            clock_cells[name] = (port, below)
            counts += below
        elif cell == "sg13g2_slgcp_1" and pin == "CLK":
            below = collections.Counter()
            for out in outputs_of[name]:
                below += walk(out, port, path | {name})
            counts += below
        else:
            part = part_names.get(name)
            if part is None:
                part = "other sinks"
            counts[part] += 1
    return counts


sys.setrecursionlimit(100000)
for port in clock_ports:
    total = walk(port, port, frozenset())
    print(f"{port}: {sum(total.values())} sinks, {len([c for c in clock_cells.values() if c[0] == port])} tree cells so far")

# attribute unnamed logic to the parts that its outputs reach
print("attributing unnamed cells")
memo = {}


def reached_parts(name, depth=0):
    if name in memo:
        return memo[name]
    memo[name] = collections.Counter()
    counts = collections.Counter()
    if depth > 200:
        return counts
    for out in outputs_of[name]:
        for load, pin in loads.get(out, []):
            part = part_names.get(load)
            if part:
                counts[part] += 1
            elif load not in clock_cells:
                counts += reached_parts(load, depth + 1)
    memo[name] = counts
    return counts


# Logic that reaches only ports goes to the parts that feed it.
back_memo = {}


def feeding_parts(name, depth=0):
    if name in back_memo:
        return back_memo[name]
    back_memo[name] = collections.Counter()
    counts = collections.Counter()
    if depth > 200:
        return counts
    for pin, net in inputs_of[name]:
        driver = drivers.get(net)
        if driver is None:
            continue
        part = part_names.get(driver[0])
        if part:
            counts[part] += 1
        elif driver[0] not in clock_cells:
            counts += feeding_parts(driver[0], depth + 1)
    back_memo[name] = counts
    return counts


rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])


def add(row, values, share=1.0):
    rows[row][0] += share
    for index in range(4):
        rows[row][index + 1] += values[index] * share


unattributed = []
for name, values in power.items():
    cell = cells[name]
    if cell.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    if name in clock_cells:
        port, below = clock_cells[name]
        total = sum(below.values())
        if total == 0:
            add(f"clock tree {port}, no sinks", values)
            continue
        for part, count in below.items():
            add(f"clock tree {port} to {part}", values, count / total)
        continue
    part = part_names.get(name)
    if part:
        add(part, values)
        continue
    reached = reached_parts(name) or feeding_parts(name)
    if reached:
        total = sum(reached.values())
        for part, count in reached.items():
            add(part, values, count / total)
    elif cell.startswith(("sg13g2_antenna", "sg13g2_tiehi", "sg13g2_tielo")) or not any(values[:2]):
        add("ties, antennas and unloaded", values)
    else:
        add("port logic", values)
        unattributed.append((name, cell))

# Every watt of the table must land in some row.
table_total = sum(values[3] for values in power.values())
split_total = sum(row[4] for row in rows.values())
if abs(table_total - split_total) > 1e-9 + 1e-6 * table_total:
    fail(f"rows add to {split_total} W, the table to {table_total} W")

# fold the tree rows into the parts that they feed
parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
trees = collections.defaultdict(lambda: [0.0, 0.0])
for name, row in rows.items():
    match = re.match(r"clock tree (\w+) (?:to (.*)|, no sinks)$", name)
    if match:
        part = match.group(2) or "tree without sinks"
        parts[part][5] += row[4]
        parts[part][6] += row[0]
        trees[match.group(1)][0] += row[4]
        trees[match.group(1)][1] += row[0]
    else:
        for index in range(5):
            parts[name][index] += row[index]


def order(name):
    if name.startswith("SRAM"):
        return (1, name)
    match = re.match(r"FFT delay (\d+)", name)
    if match:
        return (0, f"0{100 - int(match.group(1)):03d}")
    return (0, "1" + name)


# write the table of parts and the tree by clock
print(f"writing {args.out}")
with open(args.out, "w") as report:
    report.write(f"workload power by part{(' of ' + args.label) if args.label else ''}, typical corner, sign-off's parasitics and activity (mW)\n")
    report.write(f"{'part':28s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'own':>8s} {'tree':>7s} {'total':>8s} {'share':>7s}\n")
    for name in sorted(parts, key=order):
        row = parts[name]
        total = row[4] + row[5]
        report.write(f"{name:28s} {row[0]:7.0f} {row[1] * 1e3:9.3f} {row[2] * 1e3:9.3f} {row[3] * 1e3:8.4f} {row[4] * 1e3:8.3f} "
                     f"{row[5] * 1e3:7.3f} {total * 1e3:8.3f} {100 * total / table_total:6.2f}%\n")
    own = sum(row[4] for row in parts.values())
    tree = sum(row[5] for row in parts.values())
    report.write(f"{'total':28s} {sum(row[0] for row in parts.values()):7.0f} {'':9s} {'':9s} {'':8s} {own * 1e3:8.3f} {tree * 1e3:7.3f} {table_total * 1e3:8.3f}\n")
    report.write("\nclock tree buffers by clock (mW)\n")
    for clock, (total, count) in sorted(trees.items()):
        report.write(f"{clock:28s} {count:7.0f} {total * 1e3:8.3f}\n")
    delays = [name for name in parts if name.startswith("FFT delay")]
    delay_total = sum(parts[name][4] + parts[name][5] for name in delays)
    report.write(f"\nflop delays with their tree share: {delay_total * 1e3:.3f} mW, {100 * delay_total / table_total:.2f}% of the block\n")
print(f"PASS power split: {table_total * 1e3:.3f} mW in {len(rows)} rows, {len(unattributed)} cells reach no part")
