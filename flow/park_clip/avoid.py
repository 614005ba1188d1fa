#!/usr/bin/env python3
import argparse
import re
import sys

NEAR_UM = 12.0


def tie_pins(path):
    """Instances on each spare tie net of the start layout."""
    ties = {}
    current = None
    inside = False
    collecting = False
    for line in open(path):
        if line.startswith("NETS"):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            current = name if re.match(r"spare_c\d+_(?:low|high)\d+$", name) else None
            collecting = current is not None
            if current:
                ties[current] = set()
        if collecting:
            ties[current].update(inst for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped.split("+")[0]))
            if "+" in stripped or stripped.endswith(";"):
                collecting = False
    return ties


def main():
    parser = argparse.ArgumentParser(
        description="Lists the spares of a binding that lie at the router's violations, so that the next binding "
        "skips them.")
    parser.add_argument("drc", help="violations of the scratch route")
    parser.add_argument("listing", help="binding listing of the route")
    parser.add_argument("spares", help="spare listing with places")
    parser.add_argument("def_file", help="DEF of the start layout, for the tie nets' pins")
    parser.add_argument("--out", required=True, help="list to extend")
    arguments = parser.parse_args()

    places = {}
    for line in open(arguments.spares):
        words = line.split()
        if len(words) == 6 and words[1].startswith("spare_"):
            places[words[1]] = (float(words[3]), float(words[4]))
    used = {}
    for line in open(arguments.listing):
        words = line.split()
        if words and words[0] in places:
            used[words[0]] = {word.split("=", 1)[1] for word in words if "=" in word}

    violations = []
    text = open(arguments.drc).read()
    for block in re.split(r"(?=violation type:)", text):
        match = re.search(r"violation type:\s*(.+)", block)
        box = re.search(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer (\S+)", block)
        if not match or not box:
            continue
        nets = re.findall(r"net:(\S+)", block)
        x = (float(box.group(1)) + float(box.group(3))) / 2
        y = (float(box.group(2)) + float(box.group(4))) / 2
        violations.append((match.group(1).strip(), box.group(5), x, y, nets))
    if not violations:
        sys.exit("avoid: the route failed, but its report names no violation")

    # A tie net that breaks a rule against a held net sets aside every spare
    # on it, since cutting any of them changes it. A layout net that the
    # binding reuses and whose new route breaks a rule is not taken again
    # where another copy serves. Otherwise, a new net's violation included,
    # the nearest spare of the binding on a net of the violation goes.
    ties = tie_pins(arguments.def_file)
    found = {}
    for kind, layer, x, y, nets in violations:
        reason = f"{kind} on {layer} at ({x:.2f}, {y:.2f}) between {' and '.join(nets) or 'shapes'}"
        before = len(found)
        new_nets = [net for net in nets if net.startswith("eco13_")]
        for net in nets:
            if net in ties and not new_nets:
                for name in sorted(ties[net]):
                    if not name.startswith(net.rsplit("_", 1)[0] + "_tie"):
                        found.setdefault(name, reason)
            elif net not in ties and not new_nets and any(net in pins for pins in used.values()):
                found.setdefault(net, reason)
        if len(found) > before:
            continue
        related = {name for name, pins in used.items() if pins & set(nets)}
        if not related:
            related = {name for name in used if abs(places[name][0] - x) + abs(places[name][1] - y) <= NEAR_UM}
        if not related:
            sys.exit(f"avoid: no spare of the binding on the nets of the {kind} at ({x:.2f}, {y:.2f}) on {layer}")
        name = min(related, key=lambda n: abs(places[n][0] - x) + abs(places[n][1] - y))
        found.setdefault(name, reason)
    with open(arguments.out, "a") as out:
        for name, reason in sorted(found.items()):
            out.write(f"{name}  {reason}\n")
    print(f"avoid: {len(violations)} violations, {len(found)} spares and nets set aside: {' '.join(sorted(found))}")


if __name__ == "__main__":
    main()
