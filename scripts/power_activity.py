import re
import sys

IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def module_body(netlist, top):
    with open(netlist) as stream:
        text = stream.read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {top} in {netlist}")
    return match.group(1)


def nets_of(body, kinds=("input", "output", "inout", "wire")):
    nets = []
    for kind, width, names in re.findall(r"^\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        if kind not in kinds:
            continue
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width.strip()[1:-1].split(":"))
                nets += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                nets.append(name)
    return list(dict.fromkeys(nets))


def pins_of(body):
    statement = re.compile(r"^\s*(\w+)\s+" + IDENTIFIER + r"\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|" + IDENTIFIER[1:-1] + r")?\s*\)")
    element = re.compile(IDENTIFIER)
    pins = []
    for master, instance, connections in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "module"):
            continue
        for pin, net in connection.findall(connections):
            if net.startswith("{"):
                bits = element.findall(net)
                pins += [(instance, f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            elif net:
                pins.append((instance, pin, net))
    return pins


def reference(net):
    return f"bench.dut.{net} " if net.startswith("\\") else f"bench.dut.{net}"


def write_probe(netlist, top, header, listing):
    nets = nets_of(module_body(netlist, top))
    if not nets:
        raise ValueError(f"no nets in {top}")
    words = (len(nets) + 63) // 64
    with open(header, "w") as stream:
        stream.write(f"localparam int NETS = {len(nets)};\nlocalparam int WORDS = {words};\n\n")
        stream.write(f"task automatic sample_nets(output logic [{64 * words - 1}:0] values);\n  values = '0;\n")
        for index, net in enumerate(nets):
            stream.write(f"  values[{index}] = {reference(net)};\n")
        stream.write("endtask\n")
    with open(listing, "w") as stream:
        stream.write("\n".join(nets) + "\n")
    print(f"INFO activity counter: {len(nets)} nets of {top}")


def saif_name(name):
    name = name[1:] if name.startswith("\\") else name
    return re.sub(r"([\[\]\\])", r"\\\1", name)


def states(length, toggles, high):
    return f"(T0 {length - high}) (T1 {high}) (TX 0) (TC {toggles})"


def write_saif(netlist, top, listing, counts, output):
    with open(listing) as stream:
        nets = stream.read().split()
    with open(counts) as stream:
        window = stream.readline().split()
        if len(window) != 3 or window[0] != "window_ps":
            raise ValueError(f"{counts} does not start with the window")
        length = int(window[2]) - int(window[1])
        activity = {}
        for line in stream:
            index, toggles, high = (int(value) for value in line.split())
            if high > length:
                raise ValueError(f"net {nets[index]} high for {high} ps in a window of {length} ps")
            activity[nets[index]] = (toggles, high)
    if len(activity) != len(nets) or length <= 0:
        raise ValueError(f"{counts} has {len(activity)} of {len(nets)} nets")

    # every pin of a net takes the net's activity, since the simulation has
    # no delays
    body = module_body(netlist, top)
    by_instance = {}
    for instance, pin, net in pins_of(body):
        by_instance.setdefault(instance, []).append((pin, activity[net]))
    ports = nets_of(body, ("input", "output", "inout"))

    with open(output, "w") as stream:
        stream.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n')
        stream.write(f"(DURATION {length})\n(INSTANCE {top}\n(NET\n")
        for port in ports:
            stream.write(f"({saif_name(port)} {states(length, *activity[port])})\n")
        stream.write(")\n")
        for instance, entries in by_instance.items():
            stream.write(f"(INSTANCE {saif_name(instance)}\n(NET\n")
            for pin, (toggles, high) in entries:
                stream.write(f"({saif_name(pin)} {states(length, toggles, high)})\n")
            stream.write("))\n")
        stream.write("))\n")
    toggling = sum(1 for toggles, high in activity.values() if toggles)
    print(f"INFO activity: {toggling} of {len(nets)} nets toggle over {length / 1000:.0f} ns, "
          f"{sum(len(entries) for entries in by_instance.values())} cell pins")


if __name__ == "__main__":
    try:
        if sys.argv[1] == "probe":
            write_probe(*sys.argv[2:])
        elif sys.argv[1] == "saif":
            write_saif(*sys.argv[2:])
        else:
            raise ValueError(f"unknown step {sys.argv[1]}")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL power: cannot count the activity: {error}")
        sys.exit(1)
