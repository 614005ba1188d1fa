#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

LEG_UM = 170.0
LAST_LEG_UM = 100.0
FANOUT = 8
CHAIN_KIND = "buffer"


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Layout:
    """Cells, their centres and the pins of every net, from the DEF."""

    def __init__(self, def_path, lef_paths):
        sizes = {}
        for path in lef_paths:
            macro = None
            for line in open(path):
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
        self.cells = {}
        self.nets = {}
        self.net_of = {}
        self.ports = {}
        section = None
        current = None
        collecting = False
        units = 1000.0
        with open(def_path) as handle:
            for line in handle:
                stripped = line.strip()
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                if re.match(r"^(COMPONENTS|NETS|PINS|SPECIALNETS)\b", stripped):
                    section = stripped.split()[0]
                    continue
                if stripped.startswith("END "):
                    section = None
                    continue
                if section == "COMPONENTS":
                    match = re.match(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", stripped)
                    if match:
                        name, master, x, y, orient = match.groups()
                        width, height = sizes.get(master, (0.0, 0.0))
                        self.cells[name] = {"master": master,
                                            "at": (int(x) / units + width / 2, int(y) / units + height / 2)}
                elif section == "PINS":
                    match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", stripped)
                    if match:
                        current = match.group(1)
                    match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                    if match and current:
                        self.ports[current] = (int(match.group(1)) / units, int(match.group(2)) / units)
                elif section == "NETS":
                    if stripped.startswith("- "):
                        current = stripped.split()[1]
                        self.nets[current] = []
                        collecting = True
                        stripped = stripped[2 + len(current) + 1:]
                    if collecting:
                        text = stripped.split("+")[0]
                        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                            self.nets[current].append((inst, pin))
                            self.net_of[(inst, pin)] = current
                        if "+" in stripped or stripped.endswith(";"):
                            collecting = False

    def pin_at(self, inst, pin=None):
        if inst == "PIN":
            return self.ports[pin]
        return self.cells[inst]["at"]

    def loads(self, net, outputs):
        return [(inst, pin) for inst, pin in self.nets[net]
                if inst == "PIN" or pin not in outputs]


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class Spares:
    def __init__(self, listing, access, avoid):
        self.by_kind = defaultdict(list)
        self.cluster_of = {}
        self.used = {}
        for line in open(listing):
            if line.startswith("#") or line.startswith("cluster"):
                continue
            cluster, instance, master, x, y, _ = line.split()
            kind = re.sub(r"\d+$", "", instance.split("_", 2)[2])
            self.by_kind[kind].append({"name": instance, "master": master, "at": (float(x), float(y)),
                                       "cluster": cluster})
            self.cluster_of[instance] = cluster
        # a spare is skipped when a pin that a binding would use has no free
        # access point with the other nets' wiring held
        self.blocked = set()
        for line in open(access):
            words = line.split()
            if len(words) == 4 and words[0].startswith("spare_") and words[1] != "Q_N" and words[2] == "0":
                self.blocked.add(words[0])
        self.avoided_nets = set()
        for path in avoid:
            for line in open(path):
                if line.strip() and not line.startswith("#"):
                    name = line.split()[0]
                    if name in self.cluster_of:
                        self.blocked.add(name)
                    else:
                        self.avoided_nets.add(name)

    def take(self, kind, near, role, limit=None, exclude=()):
        best = None
        for spare in self.by_kind[kind]:
            if spare["name"] in self.used or spare["name"] in self.blocked or spare["name"] in exclude:
                continue
            distance = manhattan(spare["at"], near)
            if limit is not None and distance > limit:
                continue
            if best is None or distance < best[0]:
                best = (distance, spare)
        if best is None:
            return None
        self.used[best[1]["name"]] = role
        return best[1]


def main():
    parser = argparse.ArgumentParser(
        description="Binds the mapped logic to free spares near its fan-in and fan-out, with buffers for long "
        "nets and full nets, and writes the connections that the metal-only route makes.")
    parser.add_argument("mapped", help="mapped logic from map.py")
    parser.add_argument("def_file", help="final DEF of the spares layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="spare listing")
    parser.add_argument("--clocks", required=True, help="candidate clock table")
    parser.add_argument("--chains", required=True, help="scan chain listing of the spares layout")
    parser.add_argument("--access", required=True, help="access table of the spares' pins with other wiring held")
    parser.add_argument("--avoid", action="append", required=True, help="spares that a route showed unusable, with reasons")
    parser.add_argument("--edits", required=True, help="Tcl edits for the route stage")
    parser.add_argument("--listing", required=True, help="binding listing")
    parser.add_argument("--chains-out", required=True, help="chain listing with the new registers")
    parser.add_argument("--frozen", required=True, help="[frozen] table with the spares put into use")
    parser.add_argument("--start", required=True, help="start database named in the [frozen] table")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    mapped = json.loads(Path(arguments.mapped).read_text())
    layout = Layout(arguments.def_file, arguments.lef)
    spares = Spares(arguments.spares, arguments.access, arguments.avoid)
    notes = []

    def net_of(inst, pin):
        return layout.net_of.get((inst, pin))

    def load_count(net):
        return sum(1 for inst, pin in layout.nets[net] if inst == "PIN" or pin not in OUTPUT_PINS)

    def copies(reference):
        """Layout nets that a reference names, each with its driver's place."""
        result = []
        for entry in re.findall(r"\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)\}", reference[1]):
            words = re.findall(r"\{([^}]*)\}|(\S+)", entry)
            words = [a or b for a, b in words]
            if words[0] == "pin":
                inst, pin = words[1], words[2]
                net = net_of(inst, pin)
                if net is not None:
                    result.append((net, layout.pin_at(inst)))
            elif words[0] == "port":
                result.append((words[1], layout.pin_at("PIN", words[1])))
        if not result:
            sys.exit(f"bind: no layout net for {reference}")
        return result

    # mapped nets: driver and loads, as ports of the mapped module or gate pins
    drivers = {}
    loads = defaultdict(list)
    for gate in mapped["gates"]:
        for pin, net in gate["pins"].items():
            if pin in OUTPUT_PINS:
                drivers[net] = ("gate", gate["name"], pin)
            else:
                loads[net].append(("gate", gate["name"], pin))
    for port in mapped["inputs"]:
        drivers[port] = ("input", port)
    flop_names = list(mapped["flops"])
    if len(flop_names) != 1:
        sys.exit("bind: one new register is handled")
    flop = flop_names[0]
    for output in mapped["outputs"]:
        cell, pin = output["endpoint"]
        loads[output["port"]].append(("flop" if output.get("new_flop") else "endpoint", cell, pin))
    flop_q = [port for port, reference in mapped["inputs"].items() if reference[0] == "new" and reference[1] == flop]

    # The register goes near the fixed inputs of the gates that read it, and
    # each gate then near its own inputs, in order from the inputs, so that a
    # long net is a gate's output and needs one chain of buffers.
    input_copies = {port: copies(reference) for port, reference in mapped["inputs"].items() if reference[0] == "old"}
    gates = {gate["name"]: gate for gate in mapped["gates"]}
    gate_inputs = {name: [net for pin, net in gate["pins"].items() if pin not in OUTPUT_PINS]
                   for name, gate in gates.items()}
    place = {}

    def input_place(net, near):
        driver = drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "gate":
            return place.get(("gate", driver[1]))
        if driver[1] in flop_q:
            return place.get(("flop", flop))
        options = [c[1] for c in input_copies[driver[1]]]
        if near is None:
            return mean(options)
        return min(options, key=lambda p: manhattan(p, near))

    def settle(points_of):
        known = [p for p in points_of(None) if p is not None]
        centre = mean(known) if known else None
        for _ in range(3):
            known = [p for p in points_of(centre) if p is not None]
            if known:
                centre = mean(known)
        return centre

    readers = [name for name, nets in gate_inputs.items() if any(n in flop_q for n in nets)]
    target = settle(lambda near: [input_place(n, near) for name in readers for n in gate_inputs[name]
                                  if n not in flop_q and drivers.get(n, ("",))[0] == "input"])

    # the register: a spare flip-flop whose cluster has an ungated leaf with room
    leaves = defaultdict(list)
    for line in open(arguments.clocks):
        words = line.split()
        if len(words) == 8 and words[1] == "register" and words[2] == "core_clk":
            leaves[words[0]].append({"net": words[3], "distance": float(words[4]), "arrival": float(words[5]),
                                     "loads": int(words[6]), "gap": float(words[7])})
    choices = []
    for spare in spares.by_kind["flop"]:
        if spare["cluster"] in leaves and spare["name"] not in spares.blocked:
            leaf = min(leaves[spare["cluster"]], key=lambda entry: (entry["gap"], entry["distance"]))
            choices.append((manhattan(spare["at"], target), spare, leaf))
    if not choices:
        sys.exit("bind: no spare register with an ungated leaf within reach")
    _, flop_spare, leaf = min(choices, key=lambda choice: choice[0])
    spares.used[flop_spare["name"]] = f"register {flop}"
    place[("flop", flop)] = flop_spare["at"]
    notes.append(f"register {flop}: {flop_spare['name']} ({flop_spare['cluster']}), {manhattan(flop_spare['at'], target):.1f} um "
                 f"from the inputs of the logic that reads it; clock {leaf['net']}, arrival {leaf['arrival']:.3f} ns, "
                 f"{leaf['gap']:+.3f} ns from the register middle, {leaf['loads']} loads")

    def fixed_loads(name):
        output = next(net for pin, net in gates[name]["pins"].items() if pin in OUTPUT_PINS)
        points = []
        for entry in loads.get(output, []):
            if entry[0] == "endpoint":
                points.append(layout.pin_at(entry[1]))
            elif entry[0] == "flop":
                points.append(flop_spare["at"])
        return points

    # Gates go to the nearest free spare of their kind, inputs first, at the
    # point among their pins that is nearest to all of them.
    bound = {("flop", flop): flop_spare["name"]}
    pending = sorted(gates)
    while pending:
        ready = [name for name in pending
                 if all(drivers.get(n, ("input",))[0] != "gate" or ("gate", drivers[n][1]) in place
                        for n in gate_inputs[name])]
        if not ready:
            sys.exit("bind: the mapped logic has a loop")
        for name in ready:
            pending.remove(name)
            centre = settle(lambda near: [input_place(n, near) for n in gate_inputs[name]])
            points = [input_place(n, centre) for n in gate_inputs[name]] + fixed_loads(name)
            centre = min(points + [centre], key=lambda c: sum(manhattan(c, p) for p in points))
            spare = spares.take(gates[name]["kind"], centre, f"gate {name}")
            if spare is None:
                sys.exit(f"bind: no free {gates[name]['kind']} for {name}")
            bound[("gate", name)] = spare["name"]
            place[("gate", name)] = spare["at"]
    kind_pins = {}
    for gate in mapped["gates"]:
        kind_pins[gate["name"]] = gate["pins"]

    # connections as (instance, pin) lists of each net, layout nets first
    edits = []
    new_nets = defaultdict(list)
    reused = defaultdict(list)
    counter = [0]

    def fresh_net():
        counter[0] += 1
        return f"eco13_net{counter[0]}"

    def spare_pin(node, pin):
        return (bound[node], pin)

    # the register's own pins
    flop_inst = flop_spare["name"]
    reset_reference = next(p for p in mapped["passed"] if p["endpoint"][1] == "RESET_B")["reference"]
    scan_enable = scan_enable_nets(layout)
    clock_net = leaf["net"]
    if clock_net not in layout.nets:
        sys.exit(f"bind: clock net {clock_net} is not in the layout")
    chain_links = chain_link(layout, arguments.chains, clock_net)

    # each mapped net
    def attach_existing(net, pins, role):
        """New loads on a layout net: a buffer takes a far or a full net's new loads."""
        existing = [layout.pin_at(inst, pin) for inst, pin in layout.nets[net]]
        far = [p for p in pins if min(manhattan(layout_or_spare(p, layout, spares), e) for e in existing) > LEG_UM]
        near = [p for p in pins if p not in far]
        count = load_count(net)
        if count + len(near) > FANOUT and near:
            far, near = far + near, []
        for pin in near:
            reused[net].append(pin)
        if far:
            target_points = [layout_or_spare(p, layout, spares) for p in far]
            anchor = min(existing, key=lambda e: manhattan(e, mean(target_points)))
            options = [r for r in repeaters() if manhattan(r["at"], anchor) <= LEG_UM]
            if not options:
                sys.exit(f"bind: no free repeater within {LEG_UM} um of {net}")
            buffer = min(options, key=lambda r: (r["rank"] > 0, manhattan(r["at"], anchor)))
            for name in buffer["cells"]:
                spares.used[name] = f"buffer of {net} for {role}"
            first = buffer["cells"][0]
            if count + 1 > FANOUT:
                moved = min(((inst, pin) for inst, pin in layout.nets[net] if inst != "PIN" and pin not in OUTPUT_PINS),
                            key=lambda p: manhattan(layout.pin_at(p[0]), buffer["at"]))
                notes.append(f"{net} drives {count} loads: {first} takes {moved[0]}/{moved[1]} and the new ones")
                far = far + [moved]
            else:
                notes.append(f"{net}: {first} drives the new loads {LEG_UM:.0f} um or more from its pins")
            reused[net].append((first, "A"))
            if len(buffer["cells"]) == 2:
                inner = fresh_net()
                new_nets[inner] = [(first, "Y"), (buffer["cells"][1], "A")]
            route_new(buffer["cells"][-1], buffer["output"], far, f"{role} via {first}")

    def repeaters():
        """Free buffers, drivers and inverter pairs of one cluster."""
        free = lambda s: s["name"] not in spares.used and s["name"] not in spares.blocked
        found = [{"cells": [s["name"]], "output": "X", "at": s["at"], "rank": 0}
                 for s in spares.by_kind["buffer"] if free(s)]
        found += [{"cells": [s["name"]], "output": "X", "at": s["at"], "rank": 1}
                  for s in spares.by_kind["driver"] if free(s)]
        inverters = defaultdict(list)
        for s in spares.by_kind["inverter"]:
            if free(s):
                inverters[s["cluster"]].append(s)
        found += [{"cells": [pair[0]["name"], pair[1]["name"]], "output": "Y", "at": pair[0]["at"], "rank": 2}
                  for pair in inverters.values() if len(pair) == 2]
        return found

    def route_new(inst, pin, pins, role):
        """A new net from a spare's output, with buffers so that no leg is long."""
        source = layout_or_spare((inst, pin), layout, spares)
        direct = []
        for load in pins:
            there = layout_or_spare(load, layout, spares)
            if manhattan(source, there) <= LEG_UM:
                direct.append(load)
                continue
            chain = shortest_chain(repeaters(), source, there)
            if chain is None:
                sys.exit(f"bind: no chain of repeaters for {role} from {source} to {there}")
            for repeater in chain:
                for name in repeater["cells"]:
                    spares.used[name] = f"leg of {role}"
            previous = load
            for repeater in chain:
                net = fresh_net()
                new_nets[net] = [(repeater["cells"][-1], repeater["output"]), previous]
                if len(repeater["cells"]) == 2:
                    inner = fresh_net()
                    new_nets[inner] = [(repeater["cells"][0], "Y"), (repeater["cells"][1], "A")]
                previous = (repeater["cells"][0], "A")
            direct.append(previous)
            if chain:
                notes.append(f"{role}: {len(chain)} repeaters over {manhattan(source, there):.0f} um "
                             f"({', '.join(r['cells'][0] for r in chain)})")
            else:
                notes.append(f"{role}: one leg of {manhattan(source, there):.0f} um, where no repeater lies on the way")
        net = fresh_net()
        new_nets[net] = [(inst, pin)] + direct
        return net

    for net, driver in sorted(drivers.items()):
        pins = []
        for entry in loads.get(net, []):
            if entry[0] == "gate":
                pins.append(spare_pin(("gate", entry[1]), entry[2]))
            elif entry[0] == "endpoint":
                pins.append((unescape_def(entry[1]), entry[2]))
            else:
                pins.append((flop_inst, entry[2]))
        if driver[0] == "input" and driver[1] in flop_q:
            pins.append(None)
            pins.remove(None)
            flop_q_pins = pins
            continue
        if driver[0] == "input":
            options = [c for c in input_copies[driver[1]] if c[0] not in spares.avoided_nets] \
                or input_copies[driver[1]]
            points = [layout_or_spare(p, layout, spares) for p in pins]
            ranked = sorted(options, key=lambda c: (max(manhattan(c[1], p) for p in points)))
            roomy = [c for c in ranked if load_count(c[0]) + len(pins) <= FANOUT]
            chosen = roomy[0] if roomy and max(manhattan(roomy[0][1], p) for p in points) \
                <= max(manhattan(ranked[0][1], p) for p in points) + 50 else ranked[0]
            attach_existing(chosen[0], pins, f"input {driver[1]}")
        else:
            inst, pin = spare_pin(("gate", driver[1]), driver[2])
            route_new(inst, pin, pins, f"{driver[1]} of the mapped logic")

    # endpoints take their new nets: the pins were listed as loads above, and
    # the route stage cuts them from their old nets
    # the register: clock, reset, scan enable and chain
    reused[clock_net].append((flop_inst, "CLK"))
    if load_count(clock_net) + 1 > FANOUT:
        sys.exit(f"bind: clock leaf {clock_net} is full")
    reset_copies = copies(reset_reference)
    attach_existing(min(reset_copies, key=lambda c: (load_count(c[0]) >= FANOUT, manhattan(c[1], flop_spare["at"])))[0],
                    [(flop_inst, "RESET_B")], "reset")
    enable = min(scan_enable, key=lambda n: (load_count(n) >= FANOUT,
                                              min(manhattan(layout.pin_at(i, p), flop_spare["at"])
                                                  for i, p in layout.nets[n])))
    attach_existing(enable, [(flop_inst, "SCE")], "scan enable")
    before, after, chain_id = chain_links
    previous_net = net_of(after, "SCD")
    reused[previous_net].append((flop_inst, "SCD"))
    notes.append(f"chain {chain_id}: {flop_inst} after {before}, ahead of {after}")
    q_net = route_new(flop_inst, "Q", flop_q_pins + [(after, "SCD")], "register output")

    # edits, the listing and the changed nets
    changed = set()
    for net, pins in sorted(reused.items()):
        changed.add(net)
        for inst, pin in pins:
            old = net_of(inst, pin)
            if old is not None and old != net:
                changed.add(old)
            edits.append(("connect", inst, pin, net))
    for net, pins in sorted(new_nets.items(), key=lambda item: int(item[0][9:])):
        changed.add(net)
        for inst, pin in pins:
            old = net_of(inst, pin)
            if old is not None:
                changed.add(old)
            edits.append(("connect", inst, pin, net))
    used = sorted(spares.used)
    with open(arguments.edits, "w") as out:
        out.write("# generated by flow/park_clip/bind.py; do not edit\n")
        out.write("set binding_edits {\n")
        for edit in edits:
            out.write("  {" + " ".join("{" + word + "}" for word in edit) + "}\n")
        out.write("}\n")
        out.write("set binding_nets {\n" + "".join(f"  {{{net}}}\n" for net in sorted(changed)) + "}\n")
        out.write("set binding_spares {\n" + "".join(f"  {{{name}}}\n" for name in used) + "}\n")
    with open(arguments.listing, "w") as out:
        out.write("# generated by flow/park_clip/bind.py from the release 1.3 logic and the release 1.2 layout; "
                  "do not edit\n")
        out.write(f"{'spare':26} {'master':18} role\n")
        for name in used:
            master = next(s["master"] for kind in spares.by_kind.values() for s in kind if s["name"] == name)
            pins = " ".join(f"{pin}={net}" for kind, inst, pin, net in edits if inst == name)
            out.write(f"{name:26} {master:18} {spares.used[name]}: {pins}\n")
        out.write(f"# changed nets {len(changed)}: new {len(new_nets)}, gaining or losing a pin {len(changed) - len(new_nets)}\n")
    with open(arguments.chains_out, "w") as out:
        for line in open(arguments.chains):
            out.write(line)
            words = line.split()
            if len(words) == 3 and words[2] == before and words[0] == chain_id:
                out.write(f"{chain_id} {words[1]} {flop_inst}\n")
    with open(arguments.frozen, "w") as out:
        out.write("# generated by flow/park_clip/bind.py from the binding; do not edit\n")
        out.write("[frozen]\n")
        out.write(f'start = "{arguments.start}"\n')
        out.write('keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]\n')
        out.write('layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]\n')
        out.write('reason = "release 1.3 puts spares of release 1.2 into use by metal alone, so no cell moves and '
                  'the masks below Metal1 stay; the spare register put into use is the clock tree\'s only new sink"\n')
        out.write("except = [\n")
        out.write(f'  "{flop_inst}",  # {spares.used[flop_inst]}, on {clock_net}\n')
        out.write("]\n")
        out.write("\n# every changed net of the binding, new nets and nets that gain or lose a pin\n")
        out.write(f'[[goal]]\nfigure = "nets_rerouted"\nmax = {len(changed)}\n')
    with open(arguments.report, "w") as out:
        out.write(f"spares used     {len(used)}\n")
        out.write(f"changed nets    {len(changed)}\n")
        out.write(f"new nets        {len(new_nets)}\n")
        out.write(f"edits           {len(edits)}\n")
        for note in notes:
            out.write(note + "\n")


def shortest_chain(repeaters, source, load):
    """The chain with the fewest repeaters, then the least wire, whose legs are
    at most LEG_UM long, the last one, into the load, at most LAST_LEG_UM
    where a repeater lies that near. Where spares set aside leave no such
    chain, longer legs serve, and the antenna check judges them."""
    for leg in (LEG_UM, 200.0, 250.0, 320.0):
        if manhattan(source, load) <= leg:
            return []
        chain = chain_with_legs(repeaters, source, load, leg)
        if chain is not None:
            return chain
    return None


def chain_with_legs(repeaters, source, load, leg):
    import heapq
    last_leg = LAST_LEG_UM if any(manhattan(r["at"], load) <= LAST_LEG_UM for r in repeaters) else leg
    best = {}
    queue = []
    for index, repeater in enumerate(repeaters):
        distance = manhattan(repeater["at"], load)
        if distance <= last_leg:
            cost = (1, distance, repeater["rank"])
            best[index] = (cost, None)
            heapq.heappush(queue, (cost, index))
    done = set()
    while queue:
        cost, index = heapq.heappop(queue)
        if index in done:
            continue
        done.add(index)
        here = repeaters[index]["at"]
        if manhattan(here, source) <= leg:
            chain = []
            while index is not None:
                chain.append(repeaters[index])
                index = best[index][1]
            return chain[::-1]
        for other, repeater in enumerate(repeaters):
            if other in done:
                continue
            step = manhattan(repeater["at"], here)
            if step > leg:
                continue
            candidate = (cost[0] + 1, cost[1] + step, cost[2] + repeater["rank"])
            if other not in best or candidate < best[other][0]:
                best[other] = (candidate, index)
                heapq.heappush(queue, (candidate, other))
    return None


def node_key(entry):
    if entry[0] == "input":
        return ("input", entry[1])
    if entry[0] == "gate":
        return ("gate", entry[1])
    return (entry[0], entry[1])


def unescape_def(name):
    return name


def layout_or_spare(pin, layout, spares):
    inst = pin[0]
    if inst in layout.cells:
        return layout.cells[inst]["at"]
    if inst == "PIN":
        return layout.ports[pin[1]]
    sys.exit(f"bind: no place for {inst}")


def scan_enable_nets(layout):
    """The scan_en port's net and every net behind its buffers."""
    start = next(net for net, pins in layout.nets.items() if ("PIN", "scan_en") in pins)
    found = [start]
    stack = [start]
    while stack:
        net = stack.pop()
        for inst, pin in layout.nets[net]:
            if inst != "PIN" and pin == "A" and layout.cells[inst]["master"].startswith("sg13g2_buf_"):
                out = layout.net_of.get((inst, "X"))
                if out and out not in found:
                    found.append(out)
                    stack.append(out)
    return found


def chain_link(layout, chains, clock_net):
    """A chain link whose first register sits on the new register's leaf."""
    order = defaultdict(list)
    for line in open(chains):
        words = line.split()
        if len(words) == 3:
            order[words[0]].append(words[2])
    on_leaf = {inst for inst, pin in layout.nets[clock_net] if pin == "CLK"}
    for chain_id, registers in sorted(order.items()):
        for index in range(len(registers) - 1):
            if registers[index] in on_leaf:
                return registers[index], registers[index + 1], chain_id
    sys.exit(f"bind: no chain register on {clock_net}")


if __name__ == "__main__":
    main()
