#!/usr/bin/env python3
# Logic cones of a functional ECO

"""Find the logic that a functional ECO must add to a routed netlist.

Both netlists are cut at registers, macros and ports, and every net gets a
signature: its values over a set of random vectors applied at the cut, the
same vector for a register, macro pin or port of the same name in both, and
the set of cut points that it depends on. Random vectors rarely reach a
condition as wide as an idle pipeline, so two nets match only if their cut
points match too, and a net behind a register that the start lacks never
matches.
A register pin of the new netlist whose signature differs from the routed
register's is changed. Its fan-in is copied gate by gate from the new
netlist, down to nets whose signature some routed net already carries, or
its complement, which then costs one inverter. The plan lists the new cells,
the new registers and the pins to reconnect. The equivalence check of the
result proves what the signatures suggest.
"""

import argparse
import collections
import hashlib
import re
import sys

WIDTH = 4096
SUPPORT_BITS = 8192
MASK = (1 << WIDTH) - 1
CONSTANTS = {"1'b0": 0, "1'b1": MASK}
FLOP_PREFIXES = ("sg13g2_sdfrbpq", "sg13g2_dfrbpq")


def read_liberty(path):
    """Pin directions and output functions of each cell."""
    directions = collections.defaultdict(dict)
    functions = collections.defaultdict(dict)
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match and cell:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and cell and pin:
            directions[cell][pin] = match.group(1)
            continue
        match = re.match(r"\s{6}function\s*:\s*\"([^\"]+)\"", line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    return directions, functions


def read_lef_pins(path, directions):
    """Pin directions of macros, from their LEF."""
    macro = pin = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["PIN"] and macro:
            pin = words[1]
        elif words[:1] == ["DIRECTION"] and macro and pin:
            directions[macro][pin] = words[1].lower()


def compile_function(text):
    """A Liberty function as a Python function of a pin dictionary."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    return eval(f"lambda pins: ({expression}) & {MASK}")


def random_vector(key):
    """Repeatable random bits for one cut point."""
    bits = b""
    counter = 0
    while len(bits) * 8 < WIDTH:
        bits += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(bits, "little") & MASK


class Netlist:
    """Cells, drivers and loads of a flat gate-level netlist."""

    def __init__(self, path, directions, functions):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.port_text = []
        self.header = text[:text.index(";") + 1].strip()
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.directions = directions
        self.functions = functions
        self.signatures = {}
        self.supports = {}
        self.cut_points = set()
        token = r"(\\\S+\s|[\w$\[\]\.]+)"
        for statement in text.split(";"):
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                self._ports(words[0], words[1])
                continue
            if words[0] == "assign":
                sys.exit(f"eco_cones: {path}: assign statements are not handled: {statement[:80]}")
            if words[0] in ("module", "endmodule", "wire"):
                continue
            match = re.match(r"(\w+)\s+" + token + r"\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"eco_cones: {path}: statement not understood: {statement[:80]}")
            master, name, body = match.group(1), self.name(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
                if net.startswith("{"):
                    bits = [self.name(bit) for bit in re.findall(r"\\\S+\s|[^,\s{}]+", net)]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = self.name(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    sys.exit(f"eco_cones: {path}: no direction for {master}/{pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def name(text):
        text = text.strip()
        return text[1:] if text.startswith("\\") else text

    def _ports(self, kind, text):
        match = re.match(r"(?:\[(\d+):(\d+)\]\s*)?(.+)", text.strip(), re.S)
        high, low, names = match.groups()
        for port in names.split(","):
            port = self.name(port)
            bits = [port] if high is None else [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
            self.port_text.append(f"  {kind} {'' if high is None else f'[{high}:{low}] '}{port};")

    def signature(self, net):
        """Values of a net over the random vectors, from the cut inward."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            value, pending, support = self._evaluate(current)
            if pending:
                stack.extend(pending)
                continue
            self.signatures[current] = value
            self.supports[current] = support
            stack.pop()
        return self.signatures[net]

    def support(self, net):
        """Cut points behind a net, as a set of hashed bits."""
        self.signature(net)
        return self.supports[net]

    def _cut(self, key):
        self.cut_points.add(key)
        bit = int.from_bytes(hashlib.sha256(key.encode()).digest()[:4], "little") % SUPPORT_BITS
        return random_vector(key), [], 1 << bit

    def _evaluate(self, net):
        if net in CONSTANTS:
            return CONSTANTS[net], [], 0
        if net in self.inputs:
            return self._cut(f"port:{net}")
        if net not in self.driver:
            return self._cut(f"undriven:{self.path}:{net}")
        cell, pin = self.driver[net]
        master, pins = self.cells[cell]
        if master.startswith(FLOP_PREFIXES):
            return self._cut(f"register:{register_base(cell)}:{pin}")
        if master.startswith("RM_"):
            return self._cut(f"macro:{cell}:{pin}")
        function = self.functions.get(master, {}).get(pin)
        if function is None or "IQ" in function or "int_" in function or "CLK" in function:
            return self._cut(f"cell:{self.path}:{cell}:{pin}")
        inputs = {p: n for p, n in pins.items() if self.directions[master][p] == "input"}
        pending = [n for n in inputs.values() if n not in self.signatures]
        if pending:
            return None, pending, 0
        values = {p: self.signatures[n] for p, n in inputs.items()}
        support = 0
        for input_net in inputs.values():
            support |= self.supports[input_net]
        return compiled(function)(values), [], support


_COMPILED = {}


def compiled(function):
    if function not in _COMPILED:
        _COMPILED[function] = compile_function(function)
    return _COMPILED[function]


def register_base(name):
    return name.split("$")[0]


def is_register(master):
    return master.startswith(FLOP_PREFIXES)


def new_name(name, kind):
    """The name of a new cell or net, as the layout script gives it."""
    if name.startswith(("u_", "eco2_")):
        return name
    return f"eco2_{kind}{name.strip('_')}"


def apply_plan(old, directions, plan_cells, registers, reconnects, clock_net):
    """The routed-side netlist with the plan applied and dead gates removed."""
    cells = {name: (master, dict(pins)) for name, (master, pins) in old.cells.items()}

    def net_of(ref):
        kind, name = ref.split(" ", 1)
        if kind == "old":
            return name
        if kind == "const":
            return f"1'b{name}"
        return new_name(name, "n")

    for name, master, connections in plan_cells:
        cells[new_name(name, "g")] = (master, {pin: net_of(ref) for pin, ref in connections.items()})
    for name, master, connections in registers:
        pins = {pin: net_of(ref) for pin, ref in connections.items()}
        pins["CLK"] = clock_net
        cells[name] = (master, pins)
    for old_name, pin, ref in reconnects:
        cells[old_name][1][pin] = net_of(ref)

    # remove the gates left without loads
    removed = []
    while True:
        loads = collections.Counter()
        for master, pins in cells.values():
            for pin, net in pins.items():
                if directions[master][pin] != "output":
                    loads[net] += 1
        dead = []
        for name, (master, pins) in cells.items():
            if is_register(master) or master.startswith(("RM_", "sg13g2_slgcp", "sg13g2_tie")):
                continue
            outputs = [net for pin, net in pins.items() if directions[master][pin] == "output"]
            if outputs and all(loads[net] == 0 and net not in old.outputs for net in outputs):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            removed.append((name, cells.pop(name)[0]))
    return cells, removed


def write_netlist(path, old, cells, directions):
    """A flat Verilog netlist in the layout of the synthesized one."""
    port_bits = old.inputs | old.outputs

    def ident(name):
        if name.startswith("1'b") or name in port_bits or re.fullmatch(r"[A-Za-z_]\w*", name):
            return name
        return "\\" + name + " "

    nets = set()
    for master, pins in cells.values():
        nets.update(pins.values())
    port_names = set(re.sub(r"\[\d+\]$", "", bit) for bit in port_bits)
    with open(path, "w") as out:
        out.write("// generated by scripts/eco_cones.py: the routed-side netlist with the ECO's cones applied\n")
        # one port a line, as the layout's netlists have them, scan ports last
        ports = re.match(r"module\s+(\w+)\s*\((.*)\)\s*;", old.header, re.S)
        names = [name.strip() for name in ports.group(2).split(",")]
        names = [name for name in names if not name.startswith("scan_")] + \
                [name for name in names if name.startswith("scan_")]
        out.write(f"module {ports.group(1)} (" + ",\n    ".join(names) + ");\n")
        out.write("\n".join(old.port_text) + "\n")
        for net in sorted(nets):
            if net in port_bits or net in port_names or net.startswith("1'b"):
                continue
            out.write(f"  wire {ident(net)};\n")
        for name in sorted(cells):
            master, pins = cells[name]
            buses = collections.defaultdict(dict)
            scalars = []
            for pin, net in pins.items():
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if match:
                    buses[match.group(1)][int(match.group(2))] = net
                else:
                    scalars.append((pin, net))
            parts = [f".{pin}({ident(net)})" for pin, net in sorted(scalars)]
            for pin, bits in sorted(buses.items()):
                if sorted(bits) != list(range(len(bits))):
                    sys.exit(f"eco_cones: bus pin {name}/{pin} has gaps")
                parts.append(f".{pin}({{ {', '.join(ident(bits[index]) for index in reversed(range(len(bits))))} }})")
            out.write(f"  {master} {ident(name)} (\n    " + ",\n    ".join(parts) + "\n  );\n")
        out.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scope", required=True, help="prefix of the registers whose cones may change")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--write-netlist", help="write the routed-side netlist with the plan applied")
    args = parser.parse_args()

    directions, functions = read_liberty(args.liberty)
    for lef in args.lef:
        read_lef_pins(lef, directions)
    print(f"eco_cones: reading {args.new}")
    new = Netlist(args.new, directions, functions)
    print(f"eco_cones: reading {args.old}")
    old = Netlist(args.old, directions, functions)

    # routed nets by signature, logic and register outputs first, delay cells last
    def rank(net):
        if net in old.inputs:
            return 0
        cell, pin = old.driver[net]
        master = old.cells[cell][0]
        if master.startswith(("sg13g2_dlygate", "sg13g2_slgcp")) or "clk" in net:
            return 3
        if master.startswith(("sg13g2_buf", "sg13g2_inv")):
            return 2
        return 1

    print("eco_cones: signatures of the routed netlist")
    by_signature = {}
    for net in sorted(set(old.driver) | old.inputs, key=lambda n: (rank(n), n)):
        by_signature.setdefault((old.signature(net), old.support(net)), net)
    print(f"eco_cones: {len(by_signature)} distinct routed signatures")

    old_registers = {register_base(name): name for name, (master, _) in old.cells.items() if is_register(master)}
    changes = []
    outside = []
    added_registers = []
    for name in sorted(new.cells):
        master, pins = new.cells[name]
        if not is_register(master):
            continue
        in_scope = name.startswith(args.scope)
        old_name = old_registers.get(register_base(name))
        if old_name is None:
            if not in_scope:
                sys.exit(f"eco_cones: new register {name} lies outside {args.scope}")
            added_registers.append(name)
            continue
        old_pins = old.cells[old_name][1]
        for pin in ("D", "RESET_B"):
            if (new.signature(pins[pin]), new.support(pins[pin])) != \
               (old.signature(old_pins[pin]), old.support(old_pins[pin])):
                (changes if in_scope else outside).append((old_name, pin, pins[pin]))

    # macro input pins are compared too, and must be equal
    for name, (master, pins) in new.cells.items():
        if not master.startswith("RM_"):
            continue
        for pin, net in pins.items():
            old_net = old.cells[name][1][pin]
            if directions[master][pin] != "output" and \
               (new.signature(net), new.support(net)) != (old.signature(old_net), old.support(old_net)):
                outside.append((name, pin, net))

    # copy the cones
    plan_cells = []
    inverters = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        if net in CONSTANTS:
            result = f"const {net[-1]}"
        else:
            value = new.signature(net)
            support = new.support(net)
            complement = (~value & MASK, support)
            if (value, support) in by_signature:
                result = f"old {by_signature[(value, support)]}"
            elif net in new.driver and new.cells[new.driver[net][0]][0].startswith(FLOP_PREFIXES):
                result = f"new {net}"
            elif complement in by_signature and complement[0] not in (0, MASK):
                source = by_signature[complement]
                name = f"eco2_inv_{len(inverters)}"
                inverters[complement] = name
                plan_cells.append((name, "sg13g2_inv_1", {"A": f"old {source}", "Y": f"new {name}_y"}))
                result = f"new {name}_y"
            else:
                if net not in new.driver:
                    sys.exit(f"eco_cones: new net {net} has no driver and no routed match")
                cell, _ = new.driver[net]
                master, pins = new.cells[cell]
                if master.startswith("RM_"):
                    sys.exit(f"eco_cones: macro pin {cell}/{net} has no routed match")
                connections = {}
                for pin, input_net in sorted(pins.items()):
                    if directions[master][pin] == "input":
                        connections[pin] = reference(input_net)
                    else:
                        connections[pin] = f"new {input_net}"
                plan_cells.append((cell, master, connections))
                result = f"new {net}"
        references[net] = result
        return result

    reconnects = [(old_name, pin, reference(net)) for old_name, pin, net in changes]
    registers = []
    for name in added_registers:
        master, pins = new.cells[name]
        connections = {pin: reference(net) for pin, net in sorted(pins.items()) if pin not in ("CLK", "Q")}
        connections["Q"] = f"new {pins['Q']}"
        registers.append((name, master, connections))

    with open(args.plan, "w") as plan:
        plan.write(f"# generated by scripts/eco_cones.py from {args.new} and {args.old}\n")
        for name, master, connections in plan_cells:
            plan.write(f"cell {name} {master}\n")
            for pin, ref in connections.items():
                plan.write(f"pin {name} {pin} {ref}\n")
        for name, master, connections in registers:
            plan.write(f"register {name} {master}\n")
            for pin, ref in connections.items():
                plan.write(f"pin {name} {pin} {ref}\n")
        for old_name, pin, ref in reconnects:
            plan.write(f"reconnect {old_name} {pin} {ref}\n")

    if args.write_netlist:
        clock_net = next(pins["CLK"] for name, (master, pins) in old.cells.items()
                         if is_register(master) and name.startswith(args.scope))
        cells, removed = apply_plan(old, directions, plan_cells, registers, reconnects, clock_net)
        write_netlist(args.write_netlist, old, cells, directions)
        print(f"eco_cones: wrote {args.write_netlist}, {len(plan_cells) + len(registers)} cells added "
              f"and {len(removed)} gates removed")

    counts = collections.Counter(master for _, master, _ in plan_cells)
    with open(args.report, "w") as report:
        report.write("Functional ECO cones (scripts/eco_cones.py)\n\n")
        report.write(f"new netlist     {args.new}\n")
        report.write(f"routed netlist  {args.old}\n")
        report.write(f"signatures      {WIDTH} random vectors at the cut\n\n")
        report.write(f"registers with a changed pin      {len(set(c[0] for c in changes))}\n")
        report.write(f"register pins reconnected         {len(changes)}\n")
        report.write(f"registers added                   {len(added_registers)}\n")
        report.write(f"gates added                       {len(plan_cells)}\n")
        report.write(f"differences outside the scope     {len(outside)}\n\n")
        report.write("gates added by cell\n")
        for master, count in sorted(counts.items()):
            report.write(f"  {master:28s} {count}\n")
        report.write("\nregisters added\n")
        for name in added_registers:
            report.write(f"  {name}\n")
        report.write("\nregister pins reconnected\n")
        for old_name, pin, ref in reconnects:
            report.write(f"  {old_name}/{pin} to {ref}\n")
        report.write("\ndifferences outside the scope (not changed)\n")
        for name, pin, net in outside:
            report.write(f"  {name}/{pin} new net {net}\n")
    print(open(args.report).read())
    if outside:
        sys.exit(f"eco_cones: {len(outside)} register or macro pins outside {args.scope} differ")


if __name__ == "__main__":
    main()
