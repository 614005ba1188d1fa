#!/usr/bin/env python3
import argparse
import math
import re

import numpy as np

CLUSTER = [
    ("flop", "sg13g2_sdfrbp_1", 1),
    ("gate", "sg13g2_slgcp_1", 1),
    ("mux", "sg13g2_mux2_1", 1),
    ("xor", "sg13g2_xor2_1", 1),
    ("aoi", "sg13g2_a21oi_1", 1),
    ("oai", "sg13g2_o21ai_1", 1),
    ("and", "sg13g2_and2_1", 1),
    ("or", "sg13g2_or2_1", 1),
    ("driver", "sg13g2_buf_4", 1),
    ("buffer", "sg13g2_buf_2", 1),
    ("nand", "sg13g2_nand2_1", 2),
    ("nor", "sg13g2_nor2_1", 2),
    ("inverter", "sg13g2_inv_2", 2),
]
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
# inputs that a tie high holds inactive; every other input is tied low
HIGH_PINS = {"RESET_B"}
TIE_FANOUT = 8
BLOCKING_LAYERS = {"Metal1", "Metal2"}
BLOCKING_VIAS = ("via1", "via2")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"width": 0.0, "height": 0.0, "inputs": []}
                elif name and words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif name and words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin and words[:2] == ["END", pin["name"]]:
                    if pin["direction"] == "INPUT" and pin["use"] in ("SIGNAL", "CLOCK"):
                        masters[name]["inputs"].append(pin["name"])
                    pin = None
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def read_def(path, keep_off):
    design = {"rows": [], "components": [], "clock_shapes": []}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "ROW":
                design["rows"].append({"x": int(words[3]), "y": int(words[4]), "orient": words[5],
                                       "count": int(words[7]), "step": int(words[11])})
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    design["components"].append((words[1], words[2], int(match.group(2)),
                                                 int(match.group(3)), match.group(4)))
            elif section == "NETS":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(statement)
                    statement = []
                    if "+ USE CLOCK" in text or text.split()[1] in keep_off:
                        design["clock_shapes"].extend(route_shapes(text))
    return design


def route_shapes(text):
    shapes = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = end + 1
            elif token == "RECT":
                end = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:end])
                x, y = points[-1]
                if layer in BLOCKING_LAYERS:
                    shapes.append((x + dx1, y + dy1, x + dx2, y + dy2))
                index = end + 1
            elif token.lower().startswith(BLOCKING_VIAS) and points:
                x, y = points[-1]
                shapes.append((x, y, x, y))
                index += 1
            else:
                index += 1
        if layer in BLOCKING_LAYERS:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                shapes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            if len(points) == 1:
                shapes.append((points[0][0], points[0][1], points[0][0], points[0][1]))
    return shapes


class Rows:
    """Site occupancy of the standard-cell rows, one array for each row height."""

    def __init__(self, design, masters, fill_prefix, clock_margin):
        rows = design["rows"]
        self.dbu = design["dbu"]
        self.step = rows[0]["step"]
        self.height = round(masters[TIE_LOW]["height"] * self.dbu)
        self.x0 = min(row["x"] for row in rows)
        x_end = max(row["x"] + row["count"] * row["step"] for row in rows)
        self.sites = (x_end - self.x0) // self.step
        self.levels = sorted({row["y"] for row in rows})
        self.level_of = {y: index for index, y in enumerate(self.levels)}
        self.orient = {}
        self.busy = np.ones((len(self.levels), self.sites), dtype=bool)
        self.on_row = np.zeros((len(self.levels), self.sites), dtype=bool)
        for row in rows:
            level = self.level_of[row["y"]]
            first = (row["x"] - self.x0) // self.step
            self.busy[level, first:first + row["count"]] = False
            self.on_row[level, first:first + row["count"]] = True
            self.orient[row["y"]] = row["orient"]
        for name, master, x, y, orient in design["components"]:
            if master.startswith(fill_prefix) or y not in self.level_of or master not in masters:
                continue
            self.mark(self.level_of[y], x, round(masters[master]["width"] * self.dbu))
        self.blocked = 0
        for x1, y1, x2, y2 in design["clock_shapes"]:
            x1 -= clock_margin
            x2 += clock_margin
            for level, y in enumerate(self.levels):
                if y2 + clock_margin < y or y1 - clock_margin > y + self.height:
                    continue
                first = max(0, (x1 - self.x0) // self.step)
                last = min(self.sites, -(-(x2 - self.x0) // self.step))
                self.blocked += int(np.count_nonzero(~self.busy[level, first:last]))
                self.busy[level, first:last] = True

    def mark(self, level, x, width):
        first = (x - self.x0) // self.step
        count = -(-width // self.step)
        self.busy[level, first:first + count] = True

    def center_y(self, level):
        return self.levels[level] + self.height / 2

    def nearest_slot(self, x, y, width, gap):
        """Free sites nearest (x, y) for a cell of width dbu with gap free
        sites either side: (distance, level, x of the cell)."""
        count = -(-width // self.step)
        best = None
        order = sorted(range(len(self.levels)), key=lambda level: abs(self.center_y(level) - y))
        for level in order:
            dy = abs(self.center_y(level) - y)
            if best and dy >= best[0]:
                break
            free = ~self.busy[level]
            window = count + 2 * gap
            if free.size < window:
                continue
            # every start whose window of sites is free
            sums = np.concatenate(([0], np.cumsum(free, dtype=np.int32)))
            fits = np.nonzero(sums[window:] - sums[:-window] == window)[0] + gap
            if fits.size == 0:
                continue
            centers = self.x0 + fits * self.step + width / 2
            index = int(np.argmin(np.abs(centers - x)))
            distance = abs(centers[index] - x) + dy
            if best is None or distance < best[0]:
                best = (distance, level, int(self.x0 + fits[index] * self.step))
        return best

    def nearest_row_point(self, x, y):
        best = None
        for level in range(len(self.levels)):
            dy = abs(self.center_y(level) - y)
            if best and dy >= best[0]:
                continue
            sites = np.nonzero(self.on_row[level])[0]
            if sites.size == 0:
                continue
            centers = self.x0 + sites * self.step + self.step / 2
            index = int(np.argmin(np.abs(centers - x)))
            distance = abs(centers[index] - x) + dy
            if best is None or distance < best[0]:
                best = (distance, float(centers[index]), self.center_y(level))
        return best

    def row_points(self, spacing):
        points = []
        stride = max(1, round(spacing / self.step))
        for level in range(len(self.levels)):
            sites = np.nonzero(self.on_row[level])[0]
            sites = sites[::stride]
            points.append(np.stack([self.x0 + sites * self.step + self.step / 2,
                                    np.full(sites.size, self.center_y(level))], axis=1))
        return np.concatenate(points)


def channels_of(macros, gap_limit):
    """Rectangles between macros stacked with a gap of at most gap_limit."""
    found = []
    for lower in macros:
        for upper in macros:
            if upper is lower or upper[1] < lower[3]:
                continue
            x1 = max(lower[0], upper[0])
            x2 = min(lower[2], upper[2])
            gap = upper[1] - lower[3]
            if x2 > x1 and 0 < gap <= gap_limit:
                found.append((x1, lower[3], x2, upper[1]))
    return found


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def farthest(points, targets):
    worst = (0.0, None)
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        gaps = np.abs(chunk[:, None, 0] - targets[None, :, 0]) + np.abs(chunk[:, None, 1] - targets[None, :, 1])
        nearest = gaps.min(axis=1)
        index = int(np.argmax(nearest))
        if nearest[index] > worst[0]:
            worst = (float(nearest[index]), chunk[index])
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("tcl_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pitch", type=float, default=150.0)
    parser.add_argument("--channel-pitch", type=float, default=200.0)
    parser.add_argument("--channel-gap", type=float, default=200.0)
    parser.add_argument("--bound", type=float, required=True)
    parser.add_argument("--plan-margin", type=float, default=5.0)
    parser.add_argument("--max-added", type=int, default=10)
    parser.add_argument("--gap-sites", type=int, default=1)
    parser.add_argument("--clock-margin", type=float, default=0.5)
    parser.add_argument("--keep-off", help="nets whose wiring the spares keep off, one a line")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    keep_off = set()
    if args.keep_off:
        with open(args.keep_off) as listing:
            keep_off = {line.split("#")[0].strip() for line in listing} - {""}
    design = read_def(args.def_file, keep_off)
    dbu = design["dbu"]
    rows = Rows(design, masters, "sg13g2_fill_", round(args.clock_margin * dbu))
    macros = []
    for name, master, x, y, orient in design["components"]:
        if master in masters and masters[master]["height"] > 10 * masters[TIE_LOW]["height"]:
            width = round(masters[master]["width"] * dbu)
            height = round(masters[master]["height"] * dbu)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, x + width, y + height))
    channels = channels_of(macros, round(args.channel_gap * dbu))

    # grid over the core, then a line along each channel
    core = (rows.x0, rows.levels[0], rows.x0 + rows.sites * rows.step, rows.levels[-1] + rows.height)
    pitch = args.pitch * dbu
    columns = math.ceil((core[2] - core[0]) / pitch)
    lines = math.ceil((core[3] - core[1]) / pitch)
    step_x = (core[2] - core[0]) / columns
    step_y = (core[3] - core[1]) / lines
    targets = []
    for j in range(lines):
        for i in range(columns):
            point = (core[0] + (i + 0.5) * step_x, core[1] + (j + 0.5) * step_y)
            if any(inside(point, box) for box in channels):
                continue
            snapped = rows.nearest_row_point(*point)
            if snapped and snapped[0] <= min(step_x, step_y) / 2 \
                    and not any(inside(snapped[1:], box) for box in channels):
                targets.append(("grid", snapped[1], snapped[2]))
    for box in channels:
        length = box[2] - box[0]
        count = math.ceil(length / (args.channel_pitch * dbu))
        for k in range(count):
            point = (box[0] + (k + 0.5) * length / count, (box[1] + box[3]) / 2)
            snapped = rows.nearest_row_point(*point)
            targets.append(("channel", snapped[1], snapped[2]))

    # clusters where the grid leaves a row point beyond the bound less the margin
    points = rows.row_points(2.0 * dbu)
    while True:
        reach, where = farthest(points, np.array([(t[1], t[2]) for t in targets]))
        if reach <= (args.bound - args.plan_margin) * dbu:
            break
        targets.append(("added", float(where[0]), float(where[1])))

    # cells at the free sites nearest each target, off clock wiring
    members = [(kind, master, n) for kind, master, copies in CLUSTER for n in range(1, copies + 1)]
    low_pins = []
    high_pins = []
    for kind, master, n in members:
        for pin in masters[master]["inputs"]:
            (high_pins if pin in HIGH_PINS else low_pins).append((f"{kind}{n}", pin))
    members += [("tielo", TIE_LOW, n) for n in range(1, -(-len(low_pins) // TIE_FANOUT) + 1)]
    members += [("tiehi", TIE_HIGH, n) for n in range(1, -(-len(high_pins) // TIE_FANOUT) + 1)]

    def place_cluster(tx, ty):
        placed = []
        spread = 0.0
        for kind, master, n in members:
            width = round(masters[master]["width"] * dbu)
            slot = rows.nearest_slot(tx, ty, width, args.gap_sites)
            if slot is None:
                raise SystemExit(f"no free sites for a {master} near ({tx / dbu:.1f} {ty / dbu:.1f})")
            distance, level, x = slot
            rows.mark(level, x, width)
            y = rows.levels[level]
            placed.append((kind, n, master, x, y, "R0" if rows.orient[y] == "N" else "MX", width))
            spread = max(spread, distance)
        return placed, spread

    clusters = [(origin, tx, ty) + place_cluster(tx, ty) for origin, tx, ty in targets]

    # Dense logic can push a cluster's cells far from its target, so more
    # clusters go where a kind is still beyond the bound less the margin.
    while True:
        worst = (0.0, None)
        for kind, master, copies in CLUSTER + [("tielo", TIE_LOW, 1), ("tiehi", TIE_HIGH, 1)]:
            where = np.array([(p[3] + p[6] / 2, p[4] + rows.height / 2)
                              for c in clusters for p in c[3] if p[0] == kind])
            reach = farthest(points, where)
            if reach[0] > worst[0]:
                worst = reach
        if worst[0] <= (args.bound - args.plan_margin) * dbu or len(clusters) >= len(targets) + args.max_added:
            break
        tx, ty = float(worst[1][0]), float(worst[1][1])
        clusters.append(("added", tx, ty) + place_cluster(tx, ty))
        print(f"added a cluster at ({tx / dbu:.1f} {ty / dbu:.1f}), where a kind was {worst[0] / dbu:.1f} um away")
    final_reach = worst

    clusters.sort(key=lambda c: (round(c[2]), c[1]))
    digits = max(2, len(str(len(clusters))))
    cells = []
    nets = []
    plan = []
    for index, (origin, tx, ty, placed, spread) in enumerate(clusters, start=1):
        cluster = f"c{index:0{digits}d}"
        where = {}
        for kind, n, master, x, y, orient, width in placed:
            cells.append((f"spare_{cluster}_{kind}{n}", master, x, y, orient))
            where[f"{kind}{n}"] = x + width / 2
        # each tie serves the inputs nearest it in x
        for pins, tie, pin_name, prefix in ((low_pins, "tielo", "L_LO", "low"), (high_pins, "tiehi", "L_HI", "high")):
            pins = sorted(pins, key=lambda p: (where[p[0]], p[0], p[1]))
            for n in range(-(-len(pins) // TIE_FANOUT)):
                group = [(f"spare_{cluster}_{member}", pin) for member, pin in pins[n * TIE_FANOUT:(n + 1) * TIE_FANOUT]]
                nets.append((f"spare_{cluster}_{prefix}{n + 1}", f"spare_{cluster}_{tie}{n + 1}", pin_name, group))
        plan.append((cluster, origin, tx / dbu, ty / dbu, len(placed), spread / dbu))

    with open(args.tcl_file, "w") as out:
        out.write(f"# generated by flow/spares/plan.py from {args.def_file}; do not edit\n")
        out.write("set spare_cells {\n")
        for name, master, x, y, orient in cells:
            out.write(f"  {{{name} {master} {x} {y} {orient}}}\n")
        out.write("}\nset spare_nets {\n")
        for net, tie, pin, group in nets:
            loads = " ".join(f"{inst} {pin_name}" for inst, pin_name in group)
            out.write(f"  {{{net} {tie} {pin} {{{loads}}}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"clusters {len(plan)}\n")
        out.write(f"cells {len(cells)}\n")
        out.write(f"grid {columns} x {lines}, pitch {step_x / dbu:.1f} x {step_y / dbu:.1f} um\n")
        out.write(f"channels {len(channels)}: " + ", ".join(
            f"({b[0] / dbu:.1f} {b[1] / dbu:.1f}) to ({b[2] / dbu:.1f} {b[3] / dbu:.1f})" for b in channels) + "\n")
        out.write(f"sites under clock wiring and kept-off nets on Metal1 and Metal2 {rows.blocked}\n")
        out.write(f"farthest row point from a spare of its kind {final_reach[0] / dbu:.1f} um, at "
                  f"({final_reach[1][0] / dbu:.1f} {final_reach[1][1] / dbu:.1f})\n\n")
        out.write(f"{'cluster':8} {'origin':8} {'x_um':>9} {'y_um':>9} {'cells':>5} {'spread_um':>9}\n")
        for cluster, origin, x, y, count, spread in plan:
            out.write(f"{cluster:8} {origin:8} {x:9.1f} {y:9.1f} {count:5d} {spread:9.1f}\n")


if __name__ == "__main__":
    main()
