#!/usr/bin/env python3
import argparse
import json
import re
import sys

HELD = [("h_addr", 14), ("h_write", 1), ("h_wdata", 32)]
ASYNC_FLOP = re.compile(r"^\$_(DFF_[NP][NP][01]|DFFE_[NP][NP][01][NP]|DFFSR_[NP]{3}|DFFSRE_[NP]{4})_$")
PLAIN_FLOP = re.compile(r"^\$_(DFF_[NP]|DFFE_[NP][NP]|SDFF_[NP][NP][01]|SDFFE_[NP][NP][01][NP]|SDFFCE_[NP][NP][01][NP])_$")


def fail(message):
    print(f"FAIL link_skew: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("skewed")
parser.add_argument("held_map")
parser.add_argument("--top", default="fpr_engine")
parser.add_argument("--instance", default="u_ahb_port")
parser.add_argument("--reset", default="hresetn")
parser.add_argument("--port", default="link_clear_n")
args = parser.parse_args()

with open(args.netlist) as handle:
    design = json.load(handle)
module = design["modules"].get(args.top)
if module is None:
    fail(f"no module {args.top} in {args.netlist}")
if args.reset not in module["ports"]:
    fail(f"no port {args.reset} on {args.top}")
reset_bit = module["ports"][args.reset]["bits"][0]

drivers = {}
for name, cell in module["cells"].items():
    for bit in cell["connections"].get("Q", []):
        drivers[bit] = name

# held request flops, found by the port's output names
held = []
for signal, width in HELD:
    net = module["netnames"].get(f"{args.instance}.{signal}")
    if net is None:
        fail(f"no net {args.instance}.{signal} in the netlist")
    if len(net["bits"]) != width:
        fail(f"{args.instance}.{signal} has {len(net['bits'])} bits, expected {width}")
    offset = net.get("offset", 0)
    for index, bit in enumerate(net["bits"]):
        label = f"{signal}[{offset + index}]" if width > 1 else signal
        name = drivers.get(bit)
        if name is None or "DFF" not in module["cells"][name]["type"]:
            fail(f"{label} is not driven by a flop")
        held.append((label, name))

expected = sum(width for _, width in HELD)
if len(held) != expected or len({name for _, name in held}) != expected:
    fail(f"found {len(held)} held request flops, expected {expected}")

# each flop cleared by the reset gets a clear bit of its own on a new port
next_bit = 2 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
clear_bits = list(range(next_bit, next_bit + expected))
module["ports"][args.port] = {"direction": "input", "bits": clear_bits}
module["netnames"][args.port] = {"hide_name": 0, "bits": clear_bits, "attributes": {}}

rows = []
cleared = 0
for index, (label, name) in enumerate(held):
    cell = module["cells"][name]
    kind = cell["type"]
    if not ASYNC_FLOP.match(kind) and not PLAIN_FLOP.match(kind):
        fail(f"{label} is held by a {kind}, which the skew does not handle")
    pins = []
    if ASYNC_FLOP.match(kind):
        for pin in ("R", "S"):
            net = cell["connections"].get(pin)
            if net == [reset_bit]:
                pins.append(pin)
            elif net is not None and not isinstance(net[0], str):
                fail(f"{label} has an asynchronous {pin} from a net other than {args.reset}")
    for pin in pins:
        cell["connections"][pin] = [clear_bits[index]]
    cleared += bool(pins)
    rows.append(f"{index} {label} {kind} {'cleared' if pins else 'kept'} {name}")

with open(args.skewed, "w") as handle:
    json.dump(design, handle)
with open(args.held_map, "w") as handle:
    handle.write("\n".join(rows) + "\n")
print(f"held request flops: {len(held)}, cleared by {args.reset}: {cleared}")
