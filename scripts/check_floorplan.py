#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan targets."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tomllib

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
ORIENTATION = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
UTILIZATION_TOLERANCE = 0.03
ROW_HEIGHT_UM = 3.78


def read_settings(path):
    script = f"""
set env(LAYOUT_OUT) .
set env(LAYOUT_THREADS) 1
source {path}
foreach name {{target_utilization macro_halo macro_gap channel1_height scan_chain_limit scan_chain_count signal_layers}} {{
  puts "$name=[set $name]"
}}
foreach {{row orientation entries}} $macro_rows {{
  foreach entry $entries {{
    puts "macro=$row|$orientation|[join $entry |]"
  }}
}}
puts "west=$west_pins"
puts "east=$east_pins"
puts "south=$south_pins"
"""
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {"macros": []}
    for line in output.splitlines():
        key, value = line.split("=", 1)
        if key == "macro":
            row, orientation, name, master, pattern, column = value.split("|")
            settings["macros"].append(dict(row=row, orientation=orientation, name=name, master=master,
                                           pattern=pattern, column=int(column)))
        else:
            settings[key] = value
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = pathlib.Path(path).read_text()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [tuple(int(v) for v in row) for row in rows]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = dict(master=master, x=int(x), y=int(y), orient=orient)
    design["components"] = components
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins.setdefault(name.group(1), []).append(dict(
            layer=layer.group(1) if layer else None,
            x=int(placed.group(1)) if placed else None,
            y=int(placed.group(2)) if placed else None,
            use=use.group(1) if use else "SIGNAL"))
    design["pins"] = pins
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    design["nets"] = nets
    design["soft_blockages"] = len(re.findall(r"- PLACEMENT \+ SOFT", text))
    return design


def unescape(name):
    return name.replace("\\", "")


def buffered_readers(design, net, pin_net):
    """Pins that read a net, through the buffers that repair put in."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for inst, pin in design["nets"].get(current, []):
            master = design["components"].get(inst, {}).get("master", "")
            passes = master.startswith("sg13g2_buf") or (
                master.startswith("sg13g2_and2") and inst.startswith("scan_out_gate_"))
            if passes and pin == "A":
                output = pin_net.get((inst, "X"))
                if output:
                    pending.append(output)
            else:
                found.append((inst, pin))
    return found


def trace_chains(design, count, pin_net):
    """Follow scan_in[i] through SCD and Q pins to scan_out[i]."""
    chains = []
    for index in range(count):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        flops = []
        ends_at_output = False
        for _ in range(100000):
            if net is None:
                break
            readers = buffered_readers(design, net, pin_net)
            if ("PIN", f"scan_out[{index}]") in readers:
                ends_at_output = True
                break
            next_flops = [inst for inst, pin in readers if pin == "SCD"]
            if len(next_flops) != 1:
                break
            flops.append(next_flops[0])
            net = pin_net.get((next_flops[0], "Q"))
        chains.append((flops, ends_at_output))
    return chains


def clock_root(design, inst, pin_net, drivers):
    """The port behind a clock pin, through buffers, inverters and clock gates."""
    pin = "CLK"
    for _ in range(32):
        net = pin_net.get((inst, pin))
        if net is None:
            return None
        if ("PIN", "core_clk") in design["nets"][net]:
            return "core_clk"
        if ("PIN", "cam_clk") in design["nets"][net]:
            return "cam_clk"
        driver = drivers.get(net)
        if driver is None:
            return None
        inst = driver
        master = design["components"][inst]["master"]
        pin = "CLK" if "gcp" in master else "A"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", default="signoff/ascan.limits.toml")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_file}")
    settings = read_settings(args.settings)
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    design = read_def(args.def_file)
    dbu = design["dbu"]
    sizes = lef_sizes([PLATFORM / "lef/sg13g2_stdcell.lef",
                       *sorted((KIT / "sg13g2_sram/lef").glob("RM_IHPSG13_*_c2_bm_bist.lef"))])
    faults = []

    # core from the rows
    rows = design["rows"]
    row_height = round(ROW_HEIGHT_UM * dbu)
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[4] for r in rows), max(r[1] for r in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu

    # utilization
    cell_area = 0.0
    macro_boxes = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            faults.append(f"no LEF size for {master}")
            continue
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            if component["orient"] not in ("N", "FS", "S", "FN"):
                faults.append(f"macro {name} is rotated ({component['orient']})")
            macro_boxes[name] = (component["x"], component["y"],
                                 component["x"] + round(width * dbu), component["y"] + round(height * dbu))
            cell_area += width * height
        elif not re.match(r"sg13g2_(fill|decap)", master):
            cell_area += width * height
    utilization = cell_area / core_area
    target = float(settings["target_utilization"])
    width_um = (core[2] - core[0]) / dbu
    height_um = (core[3] - core[1]) / dbu
    print(f"check_floorplan: core {width_um:.2f} x {height_um:.2f} um, aspect {width_um / height_um:.2f}, "
          f"utilization {utilization:.3f} (target {target})")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.3f} is more than {UTILIZATION_TOLERANCE} off {target}")

    # macros: the plan's master, orientation and row, inside the core, apart
    for macro in settings["macros"]:
        hits = [name for name, c in design["components"].items()
                if c["master"] == macro["master"] and re.search(macro["pattern"], unescape(name).replace("[", "\\[").replace("]", "\\]"))
                or c["master"] == macro["master"] and re.search(macro["pattern"], name)]
        hits = sorted(set(hits))
        if len(hits) != 1:
            faults.append(f"macro {macro['name']}: {len(hits)} instances match")
            continue
        component = design["components"][hits[0]]
        if component["orient"] != ORIENTATION[macro["orientation"]]:
            faults.append(f"macro {macro['name']} is {component['orient']}, planned {macro['orientation']}")
        box = macro_boxes[hits[0]]
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            faults.append(f"macro {macro['name']} leaves the core")
    if len(macro_boxes) != len(settings["macros"]):
        faults.append(f"{len(macro_boxes)} macros placed, {len(settings['macros'])} planned")
    names = sorted(macro_boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = macro_boxes[first], macro_boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                faults.append(f"macros {first} and {second} overlap")

    # keep-outs: no cell within the halo of a macro
    halo = float(settings["macro_halo"]) * dbu
    intruders = 0
    for name, component in design["components"].items():
        if component["master"].startswith("RM_IHPSG13") or component["master"] not in sizes:
            continue
        x, y = component["x"], component["y"]
        for box in macro_boxes.values():
            if box[0] - halo < x < box[2] + halo - 1 and box[1] - halo < y < box[3] + halo - 1:
                intruders += 1
                break
    if intruders:
        faults.append(f"{intruders} cells inside the macros' halo of {settings['macro_halo']} um")
    if design["soft_blockages"] < 1:
        faults.append("no soft blockage over the gap beside PHASE and DISP")

    # pin sides
    die = design["die"]
    sides = {"west": lambda p: p["x"] == die[0] or p["x"] < die[0] + 1 * dbu,
             "east": lambda p: p["x"] > die[2] - 1 * dbu,
             "south": lambda p: p["y"] < die[1] + 1 * dbu}
    for side, check in sides.items():
        patterns = settings[side].split() + (["core_clk"] if side == "south" else [])
        for pattern in patterns:
            regex = re.compile("^" + re.escape(pattern).replace("\\*", ".*") + "$")
            matched = [name for name in design["pins"] if regex.match(unescape(name))]
            if not matched:
                faults.append(f"pin pattern {pattern} matches nothing")
            for name in matched:
                for shape in design["pins"][name]:
                    if shape["x"] is None or not check(shape):
                        faults.append(f"pin {name} is not on the {side} edge")

    # routing layers
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    if settings["signal_layers"].split("-")[-1] != top_layer:
        faults.append(f"signal layers {settings['signal_layers']} do not end at {top_layer}")
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    for name, shapes in design["pins"].items():
        for shape in shapes:
            if shape["use"] == "SIGNAL" and shape["layer"] and layers.index(shape["layer"]) > layers.index(top_layer):
                faults.append(f"signal pin {name} on {shape['layer']}")
            if shape["use"] in ("POWER", "GROUND") and shape["layer"] != top_supply:
                faults.append(f"supply pin {name} on {shape['layer']}, not {top_supply}")
    if not any(s["use"] in ("POWER", "GROUND") for shapes in design["pins"].values() for s in shapes):
        faults.append("no supply pins")

    # scan chains
    pin_net = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if pin in ("Q", "X", "Y", "GCLK"):
                drivers[net] = inst
    limit = int(settings["scan_chain_limit"])
    chains = trace_chains(design, int(settings["scan_chain_count"]), pin_net)
    chained = 0
    for index, (flops, ends_at_output) in enumerate(chains):
        if not flops:
            faults.append(f"chain {index} is broken")
            continue
        chained += len(flops)
        roots = {clock_root(design, flop, pin_net, drivers) for flop in flops}
        print(f"check_floorplan: chain {index}: {len(flops)} flops on {', '.join(sorted(map(str, roots)))}")
        if len(flops) > limit:
            faults.append(f"chain {index} holds {len(flops)} flops, over {limit}")
        if len(roots) != 1 or None in roots:
            faults.append(f"chain {index} has clocks {sorted(map(str, roots))}")
        if not ends_at_output:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
        if "stage1" in flops[-1]:
            faults.append(f"chain {index} ends on a synchronizer's first stage {flops[-1]}")
    scan_flops = sum(1 for c in design["components"].values() if c["master"].startswith("sg13g2_sdf"))
    if chained != scan_flops:
        faults.append(f"{chained} of {scan_flops} scan flops are in chains")

    for fault in faults:
        print(f"check_floorplan: {fault}")
    if faults:
        print(f"check_floorplan: FAIL, {len(faults)} faults")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
