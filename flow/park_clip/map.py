#!/usr/bin/env python3
import argparse
import importlib.util
import itertools
import json
import re
import subprocess
import sys
from pathlib import Path

spec = importlib.util.spec_from_file_location("park_clip_cones", Path(__file__).resolve().parent / "cones.py")
wrapper = importlib.util.module_from_spec(spec)
spec.loader.exec_module(wrapper)
cones = wrapper.cones

SPARE_KINDS = {
    "sg13g2_and2_1": "and", "sg13g2_or2_1": "or", "sg13g2_nand2_1": "nand", "sg13g2_nor2_1": "nor",
    "sg13g2_inv_2": "inverter", "sg13g2_buf_2": "buffer", "sg13g2_mux2_1": "mux", "sg13g2_xor2_1": "xor",
    "sg13g2_a21oi_1": "aoi", "sg13g2_o21ai_1": "oai",
}


def tcl_words(text):
    """Words of a Tcl list, braces kept as nesting only."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            start = index + 1
            while True:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def patch_lists(path):
    text = Path(path).read_text()
    lists = {}
    for match in re.finditer(r"^set (\w+) \{\n(.*?)^\}", text, re.M | re.S):
        lists[match.group(1)] = [tcl_words(entry) for entry in tcl_words(match.group(2))]
    return lists


class Eco:
    """The changed logic as a module of its own: its inputs are nets of the
    layout (with every proved copy) and the new registers' outputs."""

    def __init__(self, cells):
        self.cells = cells
        self.inputs = {}

    def input_of(self, reference):
        words = tcl_words(reference)
        if words[0] == "const":
            return f"1'b{words[1]}"
        if words[0] == "new" and words[1] in self.cells:
            return f"w_{words[1]}"
        key = " ".join(words)
        if key not in self.inputs:
            self.inputs[key] = {"port": f"in_{len(self.inputs)}", "reference": words}
        return self.inputs[key]["port"]


def main():
    parser = argparse.ArgumentParser(
        description="Maps the changed logic onto the spare kinds alone. An endpoint whose new function is its "
        "layout net with a term of a new register ORed in takes that net and the term, rather than a copy of "
        "its cone.")
    parser.add_argument("old", help="layout netlist in the synthesis format")
    parser.add_argument("new", help="changed netlist")
    parser.add_argument("cones", help="cone lists of the cone finder")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--work", required=True, help="folder for the mapping run")
    parser.add_argument("--avoid", required=True, help="nets that a route showed unusable, left out of the terms")
    parser.add_argument("--out", required=True, help="mapped logic, as JSON")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=262144)
    parser.add_argument("--solver", default="z3")
    arguments = parser.parse_args()
    sys.setrecursionlimit(10000)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    lists = patch_lists(arguments.cones)
    avoided = set()
    for line in open(arguments.avoid):
        if line.strip() and not line.startswith("#"):
            avoided.add(line.split()[0])
    if lists.get("patch_gates") or lists.get("patch_removed"):
        sys.exit("map: new clock gates or removed cells need more than the spares")
    old = cones.Netlist(arguments.old)
    new = cones.Netlist(arguments.new)
    old_ids, new_ids = cones.match_gates(old, new)
    functions = cones.cell_functions(arguments.liberty)
    old_sig = cones.Signatures(old, old_ids, functions, arguments.patterns)
    new_sig = cones.Signatures(new, new_ids, functions, arguments.patterns)
    mask = new_sig.mask
    flops = {words[0]: words for words in lists["patch_flops"]}

    # Endpoints whose new function is their layout net with a new register's
    # term ORed in. The term is a product of at most three nets that the
    # copied cone reads, found on the patterns and proved by the solver.
    cells = {words[0]: words for words in lists["patch_cells"]}
    eco = Eco(cells)
    report = []
    rectified = {}
    for name, pin, reference in lists["patch_endpoints"]:
        new_net = new.cells[name]["pins"][pin]
        old_net = old.cells[name]["pins"][pin]
        target = new_sig.of(new_net)
        before = old_sig.of(old_net)
        literals = []
        for net in cone_nets(old, cells, reference):
            if net in avoided:
                continue
            value = old_sig.of(net)
            literals.extend([(net, False, value), (net, True, value ^ mask)])
        for flop in flops:
            term = new_sig.of(new.cells[flop]["pins"]["Q"])
            if (target ^ before) & ~term & mask or before & ~target & mask:
                continue
            care = ~before & term & mask
            wanted = target & care
            covering = [literal for literal in literals if not wanted & ~literal[2]]
            products = []
            for size in (1, 2, 3):
                for chosen in itertools.combinations(covering, size):
                    value = mask
                    for literal in chosen:
                        value &= literal[2]
                    if not (value ^ target) & care:
                        products.append([(net, inverted) for net, inverted, _ in chosen])
                if products:
                    break
            proved = prove_rectified(new, new_sig, old, old_sig, new_net, old_net,
                                     new.cells[flop]["pins"]["Q"], products[:20], arguments.solver)
            if proved is not None:
                rectified[(name, pin)] = (flop, old_net, proved)
                terms = " and ".join(f"{'not ' if inverted else ''}{net}" for net, inverted in proved)
                report.append(f"endpoint {name}/{pin}: its layout net {old_net} ORed with {flop} and {terms}, proved")
                break
        else:
            report.append(f"endpoint {name}/{pin}: cone copied")

    # the module: copied cells of the cones that are still needed
    needed = set()
    wanted = [reference for name, pin, reference in lists["patch_endpoints"]
              if (name, pin) not in rectified]
    for words in flops.values():
        wanted.extend(tcl_words(words[2])[1::2])
    while wanted:
        words = tcl_words(wanted.pop())
        if words[0] == "new" and words[1] in cells and words[1] not in needed:
            needed.add(words[1])
            for _, reference in (tcl_words(p) for p in tcl_words(cells[words[1]][3])):
                wanted.append(reference)
    body = []
    for cell_name, words in cells.items():
        if cell_name not in needed:
            continue
        _, master, output, pins = words
        connections = [f".{output}(w_{cell_name})"]
        for pin, reference in (tcl_words(p) for p in tcl_words(pins)):
            connections.append(f".{pin}({eco.input_of(reference)})")
        body.append(f"  {master} {cell_name} ({', '.join(connections)});")
    outputs = []
    passed = []
    for name, pin, reference in lists["patch_endpoints"]:
        cell = name
        port = f"out_{len(outputs)}"
        if (cell, pin) in rectified:
            flop, old_net, product = rectified[(cell, pin)]
            before = eco.input_of(f"old {{{{{old_reference(old, old_net)}}}}}")
            terms = [("~" if inverted else "") + eco.input_of(f"old {{{{{old_reference(old, net)}}}}}")
                     for net, inverted in product]
            flop_q = eco.input_of(f"new {{{flops[flop][0]}}} Q")
            body.append(f"  assign {port} = {before} | ({' & '.join([flop_q] + terms)});")
        else:
            body.append(f"  assign {port} = {eco.input_of(reference)};")
        outputs.append({"port": port, "endpoint": [cell, pin]})
    for flop, words in flops.items():
        for pin, reference in zip(tcl_words(words[2])[0::2], tcl_words(words[2])[1::2]):
            if tcl_words(reference)[0] == "new" and tcl_words(reference)[1] in cells:
                port = f"out_{len(outputs)}"
                body.append(f"  assign {port} = {eco.input_of(reference)};")
                outputs.append({"port": port, "endpoint": [flop, pin], "new_flop": True})
            else:
                passed.append({"endpoint": [flop, pin], "reference": tcl_words(reference)})
    wires = sorted({f"w_{c}" for c in needed})
    module = ["module eco (" + ", ".join([i["port"] for i in eco.inputs.values()] + [o["port"] for o in outputs]) + ");"]
    module += [f"  input {i['port']};" for i in eco.inputs.values()]
    module += [f"  output {o['port']};" for o in outputs]
    module += [f"  wire {w};" for w in wires]
    module += body + ["endmodule", ""]
    (work / "eco.v").write_text("\n".join(module))

    # mapping with every master but the spare kinds excluded
    masters = sorted(set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", Path(arguments.liberty).read_text(), re.M)))
    dont_use = " ".join(f"-dont_use {m}" for m in masters if m not in SPARE_KINDS)
    script = "\n".join([
        f"read_liberty -ignore_miss_func {arguments.liberty}",
        f"read_verilog {work / 'eco.v'}",
        "hierarchy -top eco",
        "flatten",
        "proc",
        "opt -purge",
        "techmap",
        "opt -purge",
        f"abc -liberty {arguments.liberty} {dont_use}",
        "opt_clean -purge",
        "select -assert-none t:$*",
        f"write_verilog -noattr -noexpr -nohex -nodec {work / 'mapped.v'}",
        f"stat -liberty {arguments.liberty}",
    ])
    (work / "map.ys").write_text(script + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "map.log"), "-s", str(work / "map.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"map: the mapping run failed:\n{result.stderr[-2000:]}")
    mapped_text = (work / "mapped.v").read_text()
    if re.search(r"^\s*assign\b", mapped_text, re.M):
        sys.exit("map: the mapped module joins nets by assign, which the binding does not handle")
    mapped = cones.Netlist(str(work / "mapped.v"))
    gates = []
    for name, cell in sorted(mapped.cells.items()):
        if cell["master"] not in SPARE_KINDS:
            sys.exit(f"map: {name} is a {cell['master']}, which no spare provides")
        gates.append({"name": name, "master": cell["master"], "kind": SPARE_KINDS[cell["master"]],
                      "pins": cell["pins"]})
    inputs = {i["port"]: i["reference"] for i in eco.inputs.values()}
    Path(arguments.out).write_text(json.dumps({"inputs": inputs, "outputs": outputs, "passed": passed, "gates": gates,
                                               "flops": {f: {"master": w[1]} for f, w in flops.items()}},
                                              indent=1) + "\n")
    counts = {}
    for gate in gates:
        counts[gate["kind"]] = counts.get(gate["kind"], 0) + 1
    with open(arguments.report, "w") as out:
        out.write(f"copied cells     {len(needed)} of {len(cells)}\n")
        out.write(f"mapped gates     {len(gates)}: "
                  + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) + "\n")
        out.write(f"new registers    {len(flops)}\n")
        for line in report:
            out.write(line + "\n")


def old_reference(old, net):
    driver = old.drivers[net]
    return f"pin {{{driver[0]}}} {driver[1]}"


def cone_nets(old, cells, reference):
    """Layout nets that a copied cone reads, with every proved copy."""
    nets = []
    stack = [reference]
    seen = set()
    while stack:
        words = tcl_words(stack.pop())
        if words[0] == "old":
            for candidate in tcl_words(words[1]):
                kind, *rest = tcl_words(candidate)
                if kind == "pin":
                    net = old.cells[rest[0]]["pins"].get(rest[1])
                    if net is not None and net not in nets:
                        nets.append(net)
        elif words[0] == "new" and words[1] in cells and words[1] not in seen:
            seen.add(words[1])
            stack.extend(reference for _, reference in (tcl_words(p) for p in tcl_words(cells[words[1]][3])))
    return nets


def prove_rectified(new, new_sig, old, old_sig, new_net, old_net, flop_net, candidates, solver):
    """The first product P for which the solver proves new = old | (Q & P)."""
    if not candidates:
        return None
    lines = []
    for product in candidates:
        lines.append("(push 1)")
        leaves = {}
        new_name = cones.smt_netlist_cone(new, new_sig, "n", new_net, leaves, lines)
        flop_name = cones.smt_netlist_cone(new, new_sig, "q", flop_net, leaves, lines)
        old_name = cones.smt_netlist_cone(old, old_sig, "o", old_net, leaves, lines)
        terms = [flop_name]
        for index, (net, inverted) in enumerate(product):
            name = cones.smt_netlist_cone(old, old_sig, f"t{index}_", net, leaves, lines)
            terms.append(f"(not {name})" if inverted else name)
        lines.append(f"(assert (not (= {new_name} (or {old_name} (and {' '.join(terms)})))))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    result = subprocess.run([solver, "-in", "-smt2"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(candidates) or any(a not in ("sat", "unsat") for a in answers):
        sys.exit(f"map: the solver gave no answer for every term: {result.stderr.strip()[:500]}")
    for candidate, answer in zip(candidates, answers):
        if answer == "unsat":
            return candidate
    return None


if __name__ == "__main__":
    main()
