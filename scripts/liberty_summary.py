#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# (name, direction, port patterns), in the order of the table. Every one but
# the supplies, which the writer lists as untimed input pins, must have arcs.
INTERFACES = [
    ("AFE inputs", "input", ["afe_in_*"]),
    ("AFE outputs", "output", ["afe_row_*", "afe_col_*"]),
    ("Pixel outputs", "output", ["pix_*"]),
    ("AHB-Lite inputs", "input", ["ahb_*"]),
    ("AHB-Lite outputs", "output", ["ahb_*"]),
    ("Core reset", "input", ["core_rst_n"]),
    ("Host reset", "input", ["hresetn"]),
    ("Scan inputs", "input", ["scan_*"]),
    ("Scan outputs", "output", ["scan_*"]),
    ("Clocks", "input", ["core_clk", "hclk"]),
    ("Supplies", "input", ["VDD", "VSS"]),
]
UNTIMED = {"Supplies"}

CHECK_TYPES = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall"),
    "rising_edge": ("output", "rise"), "falling_edge": ("output", "fall"),
}
TREE_TYPES = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}
TIME_UNITS_NS = {"1ps": 1e-3, "10ps": 1e-2, "100ps": 0.1, "1ns": 1.0}
CAP_UNITS_FF = {"ff": 1.0, "pf": 1e3}


class Failure(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attrs = {}      # simple attributes: name -> value
        self.complex = {}    # complex attributes: name -> list of arguments
        self.complex_line = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+|\s+', re.S)


def tokenize(text, path):
    tokens, line, pos = [], 1, 0
    while pos < len(text):
        match = TOKEN.match(text, pos)
        if not match:
            raise Failure(f"{path}:{line}: cannot read {text[pos:pos + 20]!r}")
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        pos = match.end()
    return tokens


def parse(path):
    """The library group of a Liberty file: groups, simple and complex attributes."""
    try:
        with open(path, encoding="ascii") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"{path}: {error}")
    tokens = tokenize(text, path)
    pos = 0

    def peek():
        return tokens[pos][0] if pos < len(tokens) else None

    def take(expected=None):
        nonlocal pos
        if pos >= len(tokens):
            raise Failure(f"{path}: ends inside a group")
        token, line = tokens[pos]
        if expected is not None and token != expected:
            raise Failure(f"{path}:{line}: expected {expected!r}, found {token!r}")
        pos += 1
        return token, line

    def value():
        token, line = take()
        if token in "(){}:;,":
            raise Failure(f"{path}:{line}: expected a value, found {token!r}")
        return token[1:-1] if token.startswith('"') else token

    def statements(group):
        while peek() not in (None, "}"):
            name, line = take()
            if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
                raise Failure(f"{path}:{line}: expected an attribute or a group, found {name!r}")
            separator, _ = take()
            if separator == ":":
                # the writer leaves the ';' off some attributes, such as area
                group.attrs[name] = value()
                if peek() == ";":
                    take()
            elif separator == "(":
                args = []
                while peek() != ")":
                    args.append(value())
                    if peek() == ",":
                        take()
                take(")")
                if peek() == "{":
                    take()
                    child = Group(name, args, line)
                    statements(child)
                    take("}")
                    group.groups.append(child)
                else:
                    group.complex[name] = args
                    group.complex_line[name] = line
                    if peek() == ";":
                        take()
            else:
                raise Failure(f"{path}:{line}: expected ':' or '(' after {name!r}, found {separator!r}")

    top = Group("file", [], 1)
    statements(top)
    if pos != len(tokens):
        raise Failure(f"{path}:{tokens[pos][1]}: unmatched {tokens[pos][0]!r}")
    libraries = top.children("library")
    if len(libraries) != 1 or top.groups != libraries:
        raise Failure(f"{path}: expected one library group, found {len(top.groups)} groups")
    return libraries[0]


def numbers(group, name, path):
    if name not in group.complex:
        raise Failure(f"{path}:{group.line}: {group.kind} has no {name}")
    found = []
    for arg in group.complex[name]:
        for field in arg.split(","):
            try:
                found.append(float(field))
            except ValueError:
                line = group.complex_line[name]
                raise Failure(f"{path}:{line}: {group.kind} {name} holds {field.strip()!r}, not a number")
    if not found:
        raise Failure(f"{path}:{group.complex_line[name]}: {group.kind} {name} is empty")
    return found


def table_value(table, load, templates, path):
    """A scalar table's value, or a load table's value at load (library units)."""
    values = numbers(table, "values", path)
    if table.args == ["scalar"] and len(values) == 1:
        return values[0]
    template = templates.get(table.args[0] if table.args else None)
    if template is None:
        raise Failure(f"{path}:{table.line}: {table.kind} uses unknown template {table.args}")
    if "index_2" in table.complex or "index_2" in template.complex:
        raise Failure(f"{path}:{table.line}: {table.kind} has two axes; only load tables are read")
    if template.attrs.get("variable_1") != "total_output_net_capacitance":
        raise Failure(f"{path}:{table.line}: {table.kind} is not indexed by output load")
    index = numbers(table if "index_1" in table.complex else template, "index_1", path)
    if len(index) != len(values) or len(index) < 2:
        raise Failure(f"{path}:{table.line}: {table.kind} has {len(values)} values on {len(index)} loads")
    if not index[0] <= load <= index[-1]:
        raise Failure(f"{path}:{table.line}: load {load} lies outside {index[0]} to {index[-1]}")
    for i in range(len(index) - 1):
        if index[i] <= load <= index[i + 1]:
            share = (load - index[i]) / (index[i + 1] - index[i])
            return values[i] + share * (values[i + 1] - values[i])
    raise Failure(f"{path}:{table.line}: {table.kind} load index is not increasing")


def read_model(path, load_ff):
    """Units, corner and pins of one Liberty file: name -> direction, capacitance, arcs."""
    library = parse(path)
    time_unit = library.attrs.get("time_unit", "").lower()
    cap_unit = library.complex.get("capacitive_load_unit", [])
    if time_unit not in TIME_UNITS_NS:
        raise Failure(f"{path}: unknown time_unit {time_unit!r}")
    if len(cap_unit) != 2 or cap_unit[1].lower() not in CAP_UNITS_FF:
        raise Failure(f"{path}: unknown capacitive_load_unit {cap_unit}")
    to_ns = TIME_UNITS_NS[time_unit]
    to_ff = float(cap_unit[0]) * CAP_UNITS_FF[cap_unit[1].lower()]
    templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
    cells = library.children("cell")
    if len(cells) != 1:
        raise Failure(f"{path}: expected one cell, found {len(cells)}")
    cell = cells[0]
    cell_name = cell.args[0] if cell.args else ""
    pins = {}
    pin_groups = cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]
    for pin in pin_groups:
        if len(pin.args) != 1:
            raise Failure(f"{path}:{pin.line}: pin group without one name")
        name = pin.args[0]
        direction = pin.attrs.get("direction")
        if direction not in ("input", "output", "inout"):
            raise Failure(f"{path}:{pin.line}: pin {name} has direction {direction!r}")
        try:
            cap = float(pin.attrs["capacitance"]) * to_ff
        except (KeyError, ValueError):
            raise Failure(f"{path}:{pin.line}: pin {name} has no capacitance number")
        arcs = {}  # (kind, clock, clock edge) -> list of ns; ("tree", min|max) -> list of ns
        for timing in pin.children("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            if kind in TREE_TYPES:
                tables = [t for t in timing.groups if t.kind in ("cell_rise", "cell_fall")]
                key = ("tree", TREE_TYPES[kind], "")
            elif kind in CHECK_TYPES:
                check, edge = CHECK_TYPES[kind]
                if "related_pin" not in timing.attrs:
                    raise Failure(f"{path}:{timing.line}: {kind} arc of {name} has no related_pin")
                names = ("cell_rise", "cell_fall") if check == "output" else ("rise_constraint", "fall_constraint")
                tables = [t for t in timing.groups if t.kind in names]
                key = (check, timing.attrs["related_pin"], edge)
            else:
                raise Failure(f"{path}:{timing.line}: {name} has a {kind} arc, which this summary does not read")
            if not tables:
                raise Failure(f"{path}:{timing.line}: {kind} arc of {name} has no delay or constraint table")
            load = load_ff / to_ff
            arcs.setdefault(key, []).extend(table_value(t, load, templates, path) * to_ns for t in tables)
        pins[name] = {"direction": direction, "cap_ff": cap, "arcs": arcs}
    if not pins:
        raise Failure(f"{path}: cell {cell_name} has no pins")
    corner = library.args[0] if library.args else path
    if corner.startswith(cell_name + "_"):
        corner = corner[len(cell_name) + 1:]
    conditions = (library.attrs.get("nom_voltage", "?"), library.attrs.get("nom_temperature", "?"))
    return {"path": path, "corner": corner, "cell": cell_name, "pins": pins, "conditions": conditions}


def interface_of(name, direction):
    found = [iface for iface, want, patterns in INTERFACES
             if want == direction and any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    return found[0] if found else None


def port_list(names):
    """afe_in_data[0] .. afe_in_data[47] as afe_in_data[47:0]."""
    buses, singles = {}, []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    parts = []
    for base, bits in buses.items():
        bits.sort()
        runs, start = [], bits[0]
        for previous, bit in zip(bits, bits[1:] + [None]):
            if bit != previous + 1:
                runs.append(f"{previous}:{start}" if previous != start else str(start))
                start = bit
        parts.append(f"{base}[{','.join(reversed(runs))}]")
    return ", ".join(f"``{part}``" for part in sorted(parts + singles))


def summarise(models, load_ff):
    first = models[0]
    for model in models[1:]:
        if model["cell"] != first["cell"]:
            raise Failure(f"{model['path']} models cell {model['cell']}, {first['path']} cell {first['cell']}")
        if model["corner"] in [m["corner"] for m in models[:models.index(model)]]:
            raise Failure(f"{model['path']}: corner {model['corner']} is given twice")
    names = sorted(first["pins"])
    for model in models:
        if sorted(model["pins"]) != names:
            missing = sorted(set(names) ^ set(model["pins"]))
            raise Failure(f"{model['path']} and {first['path']} differ in pins: {', '.join(missing[:8])}")
        for name in names:
            pin, reference = model["pins"][name], first["pins"][name]
            if pin["direction"] != reference["direction"] or sorted(pin["arcs"]) != sorted(reference["arcs"]):
                raise Failure(f"{name} has other arcs or direction in {model['path']} than in {first['path']}")

    # rows: (interface, clock) -> pin names; pins without arcs under clock None
    rows, members = {}, {iface: [] for iface, _, _ in INTERFACES}
    for name in names:
        pin = first["pins"][name]
        iface = interface_of(name, pin["direction"])
        if iface is None:
            raise Failure(f"pin {name} ({pin['direction']}) belongs to no interface")
        members[iface].append(name)
        clocks = sorted({(clock, edge) for kind, clock, edge in pin["arcs"] if kind != "tree"})
        for clock in clocks or [None]:
            rows.setdefault((iface, clock), []).append(name)
    for iface, pins in members.items():
        if not pins:
            raise Failure(f"{iface}: no pins in {first['path']}")
        for model in models:
            if iface not in UNTIMED and not any(model["pins"][name]["arcs"] for name in pins):
                raise Failure(f"{iface}: no arcs in {model['path']}")

    def worst(kind, clock, pins, pick):
        """Across corners: the pick (max or min) of one kind of arc, or n/a."""
        cells = []
        for model in models:
            values = [v for name in pins for (k, c, e), vs in model["pins"][name]["arcs"].items()
                      if k == kind and (c, e) == clock for v in vs]
            cells.append(f"{pick(values):.3f}" if values else None)
        return "n/a" if not any(cells) else " / ".join(cell or "n/a" for cell in cells)

    corners = " / ".join(model["corner"] for model in models)
    out = []
    out.append(f"Models of ``{first['cell']}``: " + "; ".join(
        f"{m['corner']}, ``{m['path'].rsplit('/', 1)[-1]}``, {m['conditions'][0]} V, {m['conditions'][1]} C"
        for m in models) + ".")
    out.append(f"Each cell gives {corners}. Setup and hold are the largest constraint of any port of the row.")
    out.append("Each output's clock to output arc is its latest path; the columns give the fastest and the")
    out.append(f"slowest port of the row at a {load_ff:g} fF load.")
    out.append("")
    out.append(".. list-table:: Port timing")
    out.append("   :header-rows: 1")
    out.append("")
    header = ["Interface", "Ports", "Clock", "Pin capacitance, largest (fF)", "Setup (ns)", "Hold (ns)",
              "Clock to output, fastest port (ns)", "Clock to output, slowest port (ns)"]
    table = [header]
    order = {iface: i for i, (iface, _, _) in enumerate(INTERFACES)}
    for (iface, clock), pins in sorted(rows.items(), key=lambda row: (order[row[0][0]], row[0][1] is None,
                                                                     row[0][1] or ())):
        if iface == "Clocks":
            continue
        caps = " / ".join(f"{max(m['pins'][n]['cap_ff'] for n in pins):.1f}" for m in models)
        if clock is None:
            table.append([iface, port_list(pins), "none (no arcs)", caps, "n/a", "n/a", "n/a", "n/a"])
            continue
        label = clock[0] if clock[1] == "rise" else f"{clock[0]} (falling)"
        table.append([iface, port_list(pins), f"``{label}``", caps,
                      worst("setup", clock, pins, max), worst("hold", clock, pins, max),
                      worst("output", clock, pins, min), worst("output", clock, pins, max)])
    out += list_table(table)
    out.append("")
    out.append(".. list-table:: Clock insertion delay in the models")
    out.append("   :header-rows: 1")
    out.append("")
    table = [["Clock", "Pin capacitance (fF)", "Shortest (ns)", "Longest (ns)"]]
    for name in members["Clocks"]:
        caps = " / ".join(f"{m['pins'][name]['cap_ff']:.1f}" for m in models)
        table.append([f"``{name}``", caps, worst("tree", ("min", ""), [name], min),
                      worst("tree", ("max", ""), [name], max)])
        if "n/a" in table[-1][2].split(" / ") + table[-1][3].split(" / "):
            raise Failure(f"clock {name} has no clock tree path arcs")
    out += list_table(table)
    return "\n".join(out)


def list_table(rows):
    lines = []
    for row in rows:
        for i, cell in enumerate(row):
            lines.append(("   * - " if i == 0 else "     - ") + cell)
    return lines


def main():
    parser = argparse.ArgumentParser(description="interface timing of the Liberty views, as reStructuredText")
    parser.add_argument("libs", nargs="+", help="Liberty views, one a corner")
    parser.add_argument("--load-ff", type=float, default=15.0,
                        help="output load for clock to output, fF (default 15, the load of the block's budgets)")
    args = parser.parse_args()
    try:
        models = [read_model(path, args.load_ff) for path in args.libs]
        print(summarise(models, args.load_ff))
    except Failure as failure:
        print(f"liberty_summary: FAIL {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
