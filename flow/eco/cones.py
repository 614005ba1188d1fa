#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import defaultdict

CELL_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
PIN_RE = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
TOKEN_RE = re.compile(r"\\\S+\s?|[\w$]+(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+")

FLOP_CELLS = ("sg13g2_dfrbpq_1", "sg13g2_dfrbp_1")
GATE_CELL = "sg13g2_slgcp_1"
INVERTER_CELL = "sg13g2_inv_1"
BUFFER_CELLS = ("sg13g2_buf_1",)
TIE_CELLS = {"sg13g2_tiehi": ("L_HI", 1), "sg13g2_tielo": ("L_LO", 0)}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


# An escaped name keeps its brackets escaped, as the layout database holds
# it, so that it is not taken for a bit of a bus.
def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def split_bits(expr, width_of):
    """Bits of a connection, most significant first."""
    expr = expr.strip()
    if expr.startswith("{"):
        expr = expr[1:-1]
    bits = []
    for token in TOKEN_RE.findall(expr):
        token = token.strip()
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", token)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
            bits.extend(f"const:{value >> k & 1}" for k in reversed(range(width)))
        else:
            name = net_name(token)
            width = width_of.get(name, 1)
            if width > 1:
                bits.extend(f"{name}[{k}]" for k in reversed(range(width)))
            else:
                bits.append(name)
    return bits


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports_in = set()
        self.ports_out = set()
        self.drivers = {}
        self.loads = defaultdict(list)
        width_of = {}
        current = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                declaration = re.match(r"^(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", stripped)
                if declaration and current is None:
                    kind, _, high, low, name = declaration.groups()
                    name = net_name(name)
                    width = int(high) - int(low) + 1 if high else 1
                    width_of[name] = width
                    bits = [f"{name}[{k}]" for k in range(width)] if high else [name]
                    if kind == "input":
                        self.ports_in.update(bits)
                    elif kind == "output":
                        self.ports_out.update(bits)
                    continue
                if current is None:
                    match = CELL_RE.match(line)
                    if match and match.group(1) not in ("module", "input", "output", "wire"):
                        current = {"master": match.group(1), "pins": {}}
                        self.cells[net_name(match.group(2))] = current
                    continue
                if stripped == ");":
                    current = None
                    continue
                match = PIN_RE.match(line)
                if not match:
                    sys.exit(f"cones: unparsed line in {path}: {stripped}")
                pin, expr = match.groups()
                bits = split_bits(expr, width_of)
                if len(bits) == 1:
                    current["pins"][pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        current["pins"][f"{pin}[{index}]"] = bit
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if self.is_output(cell["master"], pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def is_output(master, pin):
        if master.startswith("RM_IHPSG13"):
            return pin.startswith("A_DOUT")
        return pin in OUTPUT_PINS

    def kind(self, name):
        master = self.cells[name]["master"]
        if master in FLOP_CELLS:
            return "flop"
        if master == GATE_CELL:
            return "gate"
        if master.startswith("RM_IHPSG13"):
            return "macro"
        if master in TIE_CELLS:
            return "tie"
        return "logic"

    def clock_sinks(self, gate):
        return frozenset(name for name, pin in self.loads[self.cells[gate]["pins"]["GCLK"]]
                         if pin in ("CLK", "A_CLK"))


def cell_functions(liberty):
    """Output functions of the library's combinational cells as Python
    expressions over the input pins."""
    functions = defaultdict(dict)
    cell = None
    pin = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
            if match and cell and pin:
                expression = match.group(1)
                expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions[cell][pin] = compile(expression.strip(), f"{cell}/{pin}", "eval")
    return functions


class Signatures:
    """Every net's values over random patterns, in one integer a net: ports,
    registers and macro outputs get the same patterns in both netlists, by
    name, and a gate's output stands for its matched clock gate. Nets with
    equal values compute the same function, to the odds of the patterns; the
    equivalence check of the final layout against the changed netlist then
    settles it."""

    def __init__(self, netlist, gate_ids, functions, bits):
        self.netlist = netlist
        self.gate_ids = gate_ids
        self.functions = functions
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.memo = {}

    def leaf(self, key):
        return random.Random(repr(key)).getrandbits(self.bits)

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            pending = self.inputs_pending(top)
            if pending:
                stack.extend(pending)
                continue
            self.memo[top] = self.compute(top)
            stack.pop()
        return self.memo[net]

    def inputs_pending(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return []
        name, _ = driver
        if self.netlist.kind(name) != "logic":
            return []
        cell = self.netlist.cells[name]
        return [n for p, n in cell["pins"].items()
                if not self.netlist.is_output(cell["master"], p) and n not in self.memo]

    def compute(self, net):
        if net.startswith("const:"):
            return self.mask if net.endswith("1") else 0
        driver = self.netlist.drivers.get(net)
        if driver is None:
            if net in self.netlist.ports_in:
                return self.leaf(("port", net))
            sys.exit(f"cones: net {net} has no driver")
        name, pin = driver
        kind = self.netlist.kind(name)
        if kind == "tie":
            return self.mask * TIE_CELLS[self.netlist.cells[name]["master"]][1]
        if kind == "flop":
            value = self.leaf(("register", name))
            return value ^ self.mask if pin == "Q_N" else value
        if kind == "macro":
            return self.leaf(("macro", name, pin))
        if kind == "gate":
            return self.leaf(("clock", self.gate_ids[name]))
        cell = self.netlist.cells[name]
        function = self.functions.get(cell["master"], {}).get(pin)
        if function is None:
            sys.exit(f"cones: no function for {cell['master']}/{pin}")
        values = {p: self.memo[n] for p, n in cell["pins"].items()
                  if not self.netlist.is_output(cell["master"], p)}
        return eval(function, {}, values) & self.mask


def match_gates(old, new):
    """Clock gates of the new netlist are matched to the old gate that clocks
    the most of the same registers."""
    old_by_sink = {}
    for name in old.cells:
        if old.kind(name) == "gate":
            for sink in old.clock_sinks(name):
                old_by_sink[sink] = name
    old_ids = {name: name for name in old.cells if old.kind(name) == "gate"}
    new_ids = {}
    for name in new.cells:
        if new.kind(name) != "gate":
            continue
        votes = defaultdict(int)
        for sink in new.clock_sinks(name):
            if sink in old_by_sink:
                votes[old_by_sink[sink]] += 1
        best = max(votes, key=votes.get) if votes else None
        if best is not None and best not in new_ids.values():
            new_ids[name] = best
        elif name.startswith("_"):
            new_ids[name] = f"new:eco_gate_{len(new_ids)}"
        else:
            new_ids[name] = "new:" + name
    return old_ids, new_ids


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(
        description="Writes, as Tcl lists, the cells and connections that turn the frozen layout's synthesized "
        "netlist into a changed one: the changed cones, new registers and clock gates, and what is removed.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--patterns", type=int, default=65536)
    arguments = parser.parse_args()
    sys.setrecursionlimit(10000)

    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    old_ids, new_ids = match_gates(old, new)
    functions = cell_functions(arguments.liberty)
    old_sig = Signatures(old, old_ids, functions, arguments.patterns)
    new_sig = Signatures(new, new_ids, functions, arguments.patterns)

    # old nets by signature, buffered copies included
    old_nets = defaultdict(list)
    for net in list(old.drivers) + sorted(old.ports_in):
        old_nets[old_sig.of(net)].append(net)

    # endpoints whose cone changed
    changed = []
    new_flops = []
    removed = []
    for name, cell in sorted(new.cells.items()):
        kind = new.kind(name)
        if kind == "flop":
            if name not in old.cells:
                new_flops.append(name)
                continue
            for pin in ("D", "RESET_B", "CLK"):
                if new_sig.of(cell["pins"][pin]) != old_sig.of(old.cells[name]["pins"][pin]):
                    changed.append((name, pin, cell["pins"][pin]))
        elif kind == "macro":
            for pin, net in sorted(cell["pins"].items()):
                if not new.is_output(cell["master"], pin) and new_sig.of(net) != old_sig.of(old.cells[name]["pins"][pin]):
                    changed.append((name, pin, net))
        elif kind == "gate" and not new_ids[name].startswith("new:"):
            old_cell = old.cells[new_ids[name]]
            for pin in ("GATE", "CLK"):
                if new_sig.of(cell["pins"][pin]) != old_sig.of(old_cell["pins"][pin]):
                    changed.append((new_ids[name], pin, cell["pins"][pin]))
    for name in sorted(old.cells):
        if old.kind(name) == "flop" and name not in new.cells:
            removed.append(name)
    matched = set(new_ids.values())
    for name in sorted(old.cells):
        if old.kind(name) == "gate" and name not in matched:
            removed.append(name)
    changed_ports = []
    for port in sorted(new.ports_out):
        net_new = port if port in new.drivers else None
        if net_new is None:
            continue
        if port in old.drivers and new_sig.of(port) != old_sig.of(port):
            changed_ports.append(port)
    if changed_ports:
        sys.exit(f"cones: output ports changed, which this patch does not handle: {changed_ports[:5]}")

    # cells to copy, from each changed input back to nets that exist
    copies = {}
    order = []
    counter = [0]

    def reference_old(signature):
        candidates = []
        for old_net in old_nets[signature]:
            driver = old.drivers.get(old_net)
            if driver is None:
                candidates.append(f"port {tcl_quote(old_net)}")
            else:
                candidates.append(f"pin {tcl_quote(driver[0])} {driver[1]}")
        return "old {" + " ".join("{" + c + "}" for c in candidates) + "}"

    def reference(net):
        signature = new_sig.of(net)
        if signature in (0, new_sig.mask):
            return f"const {int(signature != 0)}"
        if signature in old_nets:
            return reference_old(signature)
        inverse = signature ^ new_sig.mask
        if inverse in old_nets:
            if signature not in copies:
                counter[0] += 1
                copies[signature] = f"eco_cell_{counter[0]}"
                pins = [f"A {{{reference_old(inverse)}}}"]
                order.append((copies[signature], INVERTER_CELL, "Y", pins))
            return f"new {copies[signature]} Y"
        driver = new.drivers.get(net)
        if driver is None:
            sys.exit(f"cones: new net {net} has no driver and no old equal")
        name, pin = driver
        kind = new.kind(name)
        if kind == "flop":
            return f"new {tcl_quote(name)} {pin}"
        if kind == "gate":
            return f"gate {tcl_quote(new_ids[name])}"
        if kind != "logic":
            sys.exit(f"cones: new net {net} comes from {kind} {name}")
        if new.cells[name]["master"] in BUFFER_CELLS:
            return reference(new.cells[name]["pins"]["A"])
        if signature not in copies:
            counter[0] += 1
            copies[signature] = f"eco_cell_{counter[0]}"
            cell = new.cells[name]
            pins = []
            for input_pin, input_net in sorted(cell["pins"].items()):
                if not new.is_output(cell["master"], input_pin):
                    pins.append(f"{input_pin} {{{reference(input_net)}}}")
            order.append((copies[signature], cell["master"], pin, pins))
        return f"new {copies[signature]} {pin}"

    endpoint_lines = []
    for name, pin, net in changed:
        endpoint_lines.append(f"{{{tcl_quote(name)} {pin} {{{reference(net)}}}}}")
    flop_lines = []
    for name in new_flops:
        cell = new.cells[name]
        pins = " ".join(f"{pin} {{{reference(cell['pins'][pin])}}}" for pin in ("D", "RESET_B", "CLK"))
        flop_lines.append(f"{{{tcl_quote(name)} {cell['master']} {{{pins}}}}}")
    gate_lines = []
    for name, gate_id in sorted(new_ids.items()):
        if gate_id.startswith("new:"):
            cell = new.cells[name]
            pins = " ".join(f"{pin} {{{reference(cell['pins'][pin])}}}" for pin in ("GATE", "CLK"))
            gate_lines.append(f"{{{tcl_quote(gate_id)} {pins}}}")

    with open(arguments.patch, "w") as out:
        out.write("# generated by flow/eco/cones.py; do not edit\n")
        out.write("set patch_cells {\n" + "".join(
            f"  {{{cell} {master} {pin} {{{' '.join('{' + p + '}' for p in pins)}}}}}\n"
            for cell, master, pin, pins in order) + "}\n")
        out.write("set patch_gates {\n" + "".join(f"  {line}\n" for line in gate_lines) + "}\n")
        out.write("set patch_flops {\n" + "".join(f"  {line}\n" for line in flop_lines) + "}\n")
        out.write("set patch_endpoints {\n" + "".join(f"  {line}\n" for line in endpoint_lines) + "}\n")
        out.write("set patch_removed {\n" + "".join(f"  {tcl_quote(name)}\n" for name in removed) + "}\n")

    with open(arguments.report, "w") as out:
        out.write(f"changed inputs  {len(changed)}\n")
        out.write(f"new registers   {len(new_flops)}\n")
        out.write(f"new clock gates {len(gate_lines)}\n")
        out.write(f"copied cells    {len(order)}\n")
        out.write(f"removed         {len(removed)}\n")
        for name, pin, _ in changed:
            out.write(f"changed {name}/{pin}\n")
        for name in new_flops:
            out.write(f"new register {name}\n")
        for name in removed:
            out.write(f"removed {name}\n")


if __name__ == "__main__":
    main()
