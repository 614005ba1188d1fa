#!/usr/bin/env python3
import argparse
import re
import sys

import numpy as np

KINDS = ["flop", "gate", "mux", "xor", "aoi", "oai", "and", "or", "driver", "buffer", "nand", "nor", "inverter",
         "tielo", "tiehi"]


def fail(message):
    print(f"FAIL spare_coverage: {message}")
    sys.exit(1)


def spec_bound(path):
    with open(path) as spec:
        found = re.findall(r"^Coverage bound\s+(\d+(?:\.\d+)?) um\s*$", spec.read(), re.MULTILINE)
    if len(found) != 1:
        fail(f"expected one coverage bound in {path}, found {len(found)}")
    return float(found[0])


def cell_widths(path):
    widths = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                widths[name] = float(words[1])
    return widths


def read_def(path):
    rows = []
    spares = []
    units = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-" and words[1].startswith("spare_"):
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if not match:
                    fail(f"cannot read the placement of {words[1]}")
                spares.append((words[1], words[2], int(match.group(1)), int(match.group(2))))
    if units is None or not rows:
        fail(f"no units or rows in {path}")
    return units, rows, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--spec", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--step", type=float, default=1.0, help="sample spacing along a row, um")
    args = parser.parse_args()

    bound = spec_bound(args.spec)
    widths = cell_widths(args.lef)
    units, rows, spares = read_def(args.def_file)
    row_height = 3.78

    points = []
    for x, y, count, step in rows:
        length = count * step / units
        samples = np.arange(0.0, length + 1e-9, args.step)
        samples = np.append(samples, length) if samples[-1] < length else samples
        points.append(np.stack([x / units + samples, np.full(samples.size, y / units + row_height / 2)], axis=1))
    points = np.concatenate(points)

    by_kind = {kind: [] for kind in KINDS}
    for name, master, x, y in spares:
        match = re.fullmatch(r"spare_c\d+_([a-z]+)\d+", name)
        if not match or match.group(1) not in by_kind:
            fail(f"{name} is no spare of a known kind")
        if master not in widths:
            fail(f"no width of {master} in {args.lef}")
        by_kind[match.group(1)].append((x / units + widths[master] / 2, y / units + row_height / 2))

    print(f"INFO {args.def_file}: {len(spares)} spare cells, {points.shape[0]} points on {len(rows)} rows, "
          f"bound {bound:g} um from {args.spec}")
    failed = 0
    for kind in KINDS:
        places = np.array(by_kind[kind])
        if places.size == 0:
            print(f"FAIL spare_coverage {kind}: no spare of this kind")
            failed += 1
            continue
        reach = np.empty(points.shape[0])
        for start in range(0, points.shape[0], 4096):
            chunk = points[start:start + 4096]
            reach[start:start + 4096] = (np.abs(chunk[:, None, 0] - places[None, :, 0])
                                         + np.abs(chunk[:, None, 1] - places[None, :, 1])).min(axis=1)
        worst = int(np.argmax(reach))
        ok = reach[worst] <= bound
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} spare_coverage {kind}: {reach[worst]:.1f} um from "
              f"({points[worst][0]:.1f}, {points[worst][1]:.1f}) to the nearest of {len(places)}, bound {bound:g} um")
    if failed:
        print(f"spare_coverage: {failed} of {len(KINDS)} kinds beyond the bound")
        sys.exit(1)
    print(f"spare_coverage: every kind within {bound:g} um of every row point")


if __name__ == "__main__":
    main()
