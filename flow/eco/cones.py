#!/usr/bin/env python3
import argparse
import json
import random
import subprocess
import re
import sys
from collections import defaultdict
from pathlib import Path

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
                try:
                    SMT_FUNCTIONS[(cell, pin)] = smt_of_function(expression)
                except (ValueError, IndexError):
                    SMT_FUNCTIONS[(cell, pin)] = None
                expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions[cell][pin] = compile(expression.strip(), f"{cell}/{pin}", "eval")
    return functions


SMT_FUNCTIONS = {}


def smt_of_function(text):
    """A Liberty function (!, *, +, ^ and parentheses) as an SMT-LIB term
    with the pin names in braces, for str.format."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def operand():
        token = take()
        if token == "!":
            return f"(not {operand()})"
        if token == "(":
            term = sum_of()
            if take() != ")":
                raise ValueError(text)
            return term
        return "{" + token + "}"

    def product():
        term = operand()
        while peek() in ("*", "^"):
            operator = "and" if take() == "*" else "xor"
            term = f"({operator} {term} {operand()})"
        return term

    def sum_of():
        term = product()
        while peek() == "+":
            take()
            term = f"(or {term} {product()})"
        return term

    result = sum_of()
    if peek() is not None:
        raise ValueError(text)
    return result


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


class Elaborated:
    """A netlist of Yosys's internal gates before technology mapping, read
    from JSON, with a structural signature of every bit."""

    def __init__(self, path):
        module = json.loads(Path(path).read_text())["modules"]["fpr_engine"]
        self.cells = module["cells"]
        self.inputs = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.inputs[bit] = (name, index)
        self.outputs = {name: port["bits"] for name, port in module["ports"].items() if port["direction"] == "output"}
        self.drivers = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = (name, port, index)
        self.memo = {}

    def is_register(self, name):
        return "DFF" in self.cells[name]["type"]

    def inputs_of(self, name):
        cell = self.cells[name]
        return [(port, index, bit) for port, bits in sorted(cell["connections"].items())
                if cell["port_directions"].get(port) == "input" for index, bit in enumerate(bits)]

    def of(self, bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            driver = self.drivers.get(top) if isinstance(top, int) else None
            pending = []
            if driver is not None and not self.is_register(driver[0]) and not self.cells[driver[0]]["type"].startswith("RM_") \
                    and self.cells[driver[0]]["type"] != GATE_CELL:
                pending = [b for _, _, b in self.inputs_of(driver[0]) if b not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            if not isinstance(top, int):
                value = ("constant", top)
            elif top in self.inputs:
                value = ("port",) + self.inputs[top]
            elif driver is None:
                value = ("undriven", top)
            elif self.is_register(driver[0]):
                value = ("register", driver[0])
            elif self.cells[driver[0]]["type"] == GATE_CELL:
                value = ("clock", driver[0])
            elif self.cells[driver[0]]["type"].startswith("RM_"):
                value = ("macro",) + driver
            else:
                cell = self.cells[driver[0]]
                value = hash((cell["type"], driver[1], driver[2],
                              tuple((p, i, self.memo[b]) for p, i, b in self.inputs_of(driver[0]))))
            self.memo[top] = value
            stack.pop()
        return self.memo[bit]


SMT_GATES = {
    "$_AND_": "(and {A} {B})",
    "$_OR_": "(or {A} {B})",
    "$_XOR_": "(xor {A} {B})",
    "$_NAND_": "(not (and {A} {B}))",
    "$_NOR_": "(not (or {A} {B}))",
    "$_XNOR_": "(not (xor {A} {B}))",
    "$_NOT_": "(not {A})",
    "$_MUX_": "(ite {S} {B} {A})",
}


def smt_cone(netlist, prefix, bit, leaves, lines):
    """SMT-LIB definitions of the gates in the cone of a bit, back to
    registers, ports and macro outputs, which are shared by name."""
    names = {}
    stack = [bit]
    while stack:
        top = stack[-1]
        if top in names:
            stack.pop()
            continue
        signature = netlist.of(top)
        if not isinstance(signature, int):
            if isinstance(signature, tuple) and signature[0] == "constant":
                names[top] = "true" if signature[1] == "1" else "false"
            else:
                if signature not in leaves:
                    leaves[signature] = f"leaf{len(leaves)}"
                    lines.append(f"(declare-const {leaves[signature]} Bool)")
                names[top] = leaves[signature]
            stack.pop()
            continue
        name, _, _ = netlist.drivers[top]
        inputs = netlist.inputs_of(name)
        pending = [b for _, _, b in inputs if b not in names]
        if pending:
            stack.extend(pending)
            continue
        kind = netlist.cells[name]["type"]
        if kind not in SMT_GATES:
            return None
        names[top] = f"{prefix}{top}"
        lines.append(f"(define-fun {names[top]} () Bool {SMT_GATES[kind].format(**{p: names[b] for p, _, b in inputs})})")
        stack.pop()
    return names[bit]


def proved_equal(pairs, solver):
    """Proves each pair of bits (new netlist, old netlist) equal with an SMT
    solver, in one session, each pair in a scope of its own."""
    lines = []
    for new, new_bit, old, old_bit in pairs:
        lines.append("(push 1)")
        leaves = {}
        new_name = smt_cone(new, "n", new_bit, leaves, lines)
        old_name = smt_cone(old, "o", old_bit, leaves, lines)
        if new_name is None or old_name is None:
            lines.append("(assert true)")
        else:
            lines.append(f"(assert (not (= {new_name} {old_name})))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    result = subprocess.run([solver, "-in", "-smt2"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(pairs) or any(a not in ("sat", "unsat") for a in answers):
        sys.exit(f"cones: the solver gave no answer for every pair: {result.stderr.strip()[:500]} {answers[:5]}")
    return [answer == "unsat" for answer in answers]


def changed_in_rtl(old_path, new_path, solver):
    """Registers, clock gates and macros of the elaborated RTL whose inputs
    changed, by instance name in the form of the synthesized netlist. An
    input that differs in structure counts as changed unless the solver
    proves it equal, with registers, ports and macro outputs as free inputs."""
    old = Elaborated(old_path)
    new = Elaborated(new_path)
    changed = set()
    pairs = []
    owners = []
    for name, cell in sorted(new.cells.items()):
        kind = cell["type"]
        if not ("DFF" in kind or kind.startswith("RM_") or kind == GATE_CELL):
            continue
        if name not in old.cells or kind != old.cells[name]["type"]:
            continue
        old_inputs = {(port, index): bit for port, index, bit in old.inputs_of(name)}
        for port, index, bit in new.inputs_of(name):
            old_bit = old_inputs.get((port, index))
            if old_bit is not None and new.of(bit) == old.of(old_bit):
                continue
            if old_bit is None or port == "C":
                changed.add(name)
            else:
                pairs.append((new, bit, old, old_bit))
                owners.append(name)
    for owner, equal in zip(owners, proved_equal(pairs, solver)):
        if not equal:
            changed.add(owner)
    return {name.replace("[", "\\[").replace("]", "\\]") for name in changed}, len(pairs)


def smt_netlist_cone(netlist, signatures, prefix, net, leaves, lines):
    """SMT-LIB definitions of the cone of a synthesized net, back to
    registers, ports, macro outputs, clock gates and ties; leaves are shared
    between the netlists by their signature, which names them."""
    names = {}
    stack = [net]
    while stack:
        top = stack[-1]
        if top in names:
            stack.pop()
            continue
        driver = netlist.drivers.get(top)
        kind = netlist.kind(driver[0]) if driver else None
        if kind == "tie":
            names[top] = "true" if signatures.of(top) else "false"
            stack.pop()
            continue
        if kind != "logic":
            key = signatures.of(top)
            if key not in leaves:
                leaves[key] = f"leaf{len(leaves)}"
                lines.append(f"(declare-const {leaves[key]} Bool)")
            names[top] = leaves[key]
            stack.pop()
            continue
        cell = netlist.cells[driver[0]]
        inputs = {p: n for p, n in cell["pins"].items() if not netlist.is_output(cell["master"], p)}
        pending = [n for n in inputs.values() if n not in names]
        if pending:
            stack.extend(pending)
            continue
        names[top] = f"{prefix}{len(lines)}"
        if SMT_FUNCTIONS.get((cell["master"], driver[1])) is None:
            sys.exit(f"cones: no function of {cell['master']}/{driver[1]} for the solver")
        term = SMT_FUNCTIONS[(cell["master"], driver[1])].format(**{p: names[n] for p, n in inputs.items()})
        lines.append(f"(define-fun {names[top]} () Bool {term})")
        stack.pop()
    return names[net]


def proved_same_nets(pairs, new, new_sig, old, old_sig, solver):
    """Proves each (new net, old net, inverted) pair of the synthesized
    netlists equal, or each other's inverse, in one solver session."""
    lines = []
    for new_net, old_net, inverted in pairs:
        lines.append("(push 1)")
        leaves = {}
        new_name = smt_netlist_cone(new, new_sig, "n", new_net, leaves, lines)
        old_name = smt_netlist_cone(old, old_sig, "o", old_net, leaves, lines)
        old_term = f"(not {old_name})" if inverted else old_name
        lines.append(f"(assert (not (= {new_name} {old_term})))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    result = subprocess.run([solver, "-in", "-smt2"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(pairs) or any(a not in ("sat", "unsat") for a in answers):
        sys.exit(f"cones: the solver gave no answer for every net: {result.stderr.strip()[:500]} {answers[:5]}")
    return [answer == "unsat" for answer in answers]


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
    parser.add_argument("--patterns", type=int, default=262144)
    parser.add_argument("--rtl-old", required=True, help="elaborated RTL of the frozen layout, as JSON")
    parser.add_argument("--rtl-new", required=True, help="elaborated changed RTL, as JSON")
    parser.add_argument("--solver", default="z3")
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

    # A net whose cone holds a function that release 1.0 lacks is copied even
    # where an old net agrees with it over the patterns, because a change
    # behind a rare condition (an address decode) can agree on all of them.
    # A constant-looking gate output counts as such a function too.
    known = set(old_nets) - {0, new_sig.mask}
    novel = {}

    def holds_novel(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in novel:
                stack.pop()
                continue
            driver = new.drivers.get(top)
            inputs = []
            if driver is not None and new.kind(driver[0]) == "logic":
                cell = new.cells[driver[0]]
                inputs = [n for p, n in cell["pins"].items() if not new.is_output(cell["master"], p)]
            pending = [n for n in inputs if n not in novel]
            if pending:
                stack.extend(pending)
                continue
            signature = new_sig.of(top)
            own = bool(inputs) and signature not in known and signature ^ new_sig.mask not in known
            novel[top] = own or any(novel[n] for n in inputs)
            stack.pop()
        return novel[net]

    # Changed inputs: those of registers, gates and macros whose RTL cone
    # changed, and any that differ over the patterns. An input left as it
    # was is dropped.
    rtl_changed, proved = changed_in_rtl(arguments.rtl_old, arguments.rtl_new, arguments.solver)
    changed = []
    new_flops = []
    removed = []

    def consider(owner, pin, new_net, old_net, flagged):
        if new_sig.of(new_net) != old_sig.of(old_net) or (flagged and holds_novel(new_net)):
            changed.append((owner, pin, new_net))

    for name, cell in sorted(new.cells.items()):
        kind = new.kind(name)
        if kind == "flop":
            if name not in old.cells:
                new_flops.append(name)
                continue
            flagged = name in rtl_changed
            for pin in ("D", "RESET_B", "CLK"):
                consider(name, pin, cell["pins"][pin], old.cells[name]["pins"][pin], flagged and pin != "CLK")
            clock = new.drivers.get(cell["pins"]["CLK"])
            if flagged and clock is not None and new.kind(clock[0]) == "gate" and clock[0].startswith("_") \
                    and not new_ids[clock[0]].startswith("new:"):
                rtl_changed.add(new_ids[clock[0]])
        elif kind == "macro":
            for pin, net in sorted(cell["pins"].items()):
                if not new.is_output(cell["master"], pin):
                    consider(name, pin, net, old.cells[name]["pins"][pin], name in rtl_changed)
    for name, cell in sorted(new.cells.items()):
        if new.kind(name) == "gate" and not new_ids[name].startswith("new:"):
            old_cell = old.cells[new_ids[name]]
            for pin in ("GATE", "CLK"):
                consider(new_ids[name], pin, cell["pins"][pin], old_cell["pins"][pin],
                         new_ids[name] in rtl_changed and pin == "GATE")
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

    # Cells to copy, from each changed input back to nets that release 1.0
    # has. A net is taken from release 1.0 only once the solver has proved
    # the two equal, since equal patterns can hide a rare difference; a net
    # without a proved equal is copied, and the copy is built again until
    # every net that it takes is proved.
    proofs = {}
    refused = set()
    while True:
        copies = {}
        order = []
        wanted = []

        def reference_old(net, signature, inverted):
            candidates = []
            for old_net in old_nets[signature]:
                if proofs.get((net, old_net, inverted)) is False:
                    continue
                if (net, old_net, inverted) not in proofs:
                    wanted.append((net, old_net, inverted))
                driver = old.drivers.get(old_net)
                if driver is None:
                    candidates.append(f"port {tcl_quote(old_net)}")
                else:
                    candidates.append(f"pin {tcl_quote(driver[0])} {driver[1]}")
            return "old {" + " ".join("{" + c + "}" for c in candidates) + "}"

        def reference(net):
            signature = new_sig.of(net)
            driver = new.drivers.get(net)
            if driver is not None and new.kind(driver[0]) == "tie":
                return f"const {int(signature != 0)}"
            if driver is not None and new.kind(driver[0]) == "logic" and new.cells[driver[0]]["master"] in BUFFER_CELLS:
                return reference(new.cells[driver[0]]["pins"]["A"])
            if net not in refused:
                if signature in old_nets:
                    return reference_old(net, signature, False)
                inverse = signature ^ new_sig.mask
                if inverse in old_nets:
                    if net not in copies:
                        copies[net] = f"eco_cell_{len(copies) + 1}"
                        order.append((copies[net], INVERTER_CELL, "Y", [f"A {{{reference_old(net, inverse, True)}}}"]))
                    return f"new {copies[net]} Y"
            if driver is None:
                sys.exit(f"cones: new net {net} has no driver and no proved equal")
            name, pin = driver
            kind = new.kind(name)
            if kind == "flop":
                return f"new {tcl_quote(name)} {pin}"
            if kind == "gate":
                return f"gate {tcl_quote(new_ids[name])}"
            if kind != "logic":
                sys.exit(f"cones: new net {net} comes from {kind} {name}")
            if net not in copies:
                copies[net] = f"eco_cell_{len(copies) + 1}"
                cell = new.cells[name]
                pins = []
                for input_pin, input_net in sorted(cell["pins"].items()):
                    if not new.is_output(cell["master"], input_pin):
                        pins.append(f"{input_pin} {{{reference(input_net)}}}")
                order.append((copies[net], cell["master"], pin, pins))
            return f"new {copies[net]} {pin}"

        # an input whose new cone is proved equal to what it reads already
        # is left as it is
        endpoint_lines = []
        for name, pin, net in changed:
            old_net = old.cells[name]["pins"][pin] if name in old.cells else None
            text = reference(net)
            if old_net is not None and proofs.get((net, old_net, False)) and net not in refused \
                    and new_sig.of(net) == old_sig.of(old_net):
                continue
            endpoint_lines.append(f"{{{tcl_quote(name)} {pin} {{{text}}}}}")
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
        for name, pin, net in changed:
            old_net = old.cells[name]["pins"][pin] if name in old.cells else None
            if old_net is not None and (net, old_net, False) not in proofs and new_sig.of(net) == old_sig.of(old_net):
                wanted.append((net, old_net, False))

        wanted = sorted(set(wanted))
        if not wanted:
            break
        for pair, equal in zip(wanted, proved_same_nets(wanted, new, new_sig, old, old_sig, arguments.solver)):
            proofs[pair] = equal
        for net, _, inverted in wanted:
            signature = new_sig.of(net) ^ (new_sig.mask if inverted else 0)
            if not any(proofs.get((net, old_net, inverted)) for old_net in old_nets[signature]):
                refused.add(net)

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
        out.write(f"rtl registers   {len(rtl_changed)} changed, {proved} inputs compared by the solver\n")
        out.write(f"changed inputs  {len(changed)}\n")
        out.write(f"new registers   {len(new_flops)}\n")
        out.write(f"new clock gates {len(gate_lines)}\n")
        out.write(f"copied cells    {len(order)}\n")
        out.write(f"proved nets     {sum(proofs.values())} of {len(proofs)} taken from release 1.0\n")
        out.write(f"removed         {len(removed)}\n")
        for name, pin, _ in changed:
            out.write(f"changed {name}/{pin}\n")
        for name in new_flops:
            out.write(f"new register {name}\n")
        for name in removed:
            out.write(f"removed {name}\n")


if __name__ == "__main__":
    main()
