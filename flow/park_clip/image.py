import re

import pya


def listing(path):
    spares = []
    nets = set()
    for line in open(path):
        if line.startswith("#") or line.startswith("spare "):
            continue
        words = line.split()
        spares.append(words[0])
        nets.update(word.split("=", 1)[1] for word in words if "=" in word)
    return spares, nets


def placed_and_routed(path, names, nets):
    """Places of the named cells and the routed segments of the named nets."""
    cells = {}
    segments = []
    units = 1000.0
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            if stripped.startswith("COMPONENTS") or stripped.startswith("NETS"):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if match and match.group(1) in names:
                    cells[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
            elif section == "NETS":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                if current not in nets:
                    continue
                points = []
                last = None
                for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", stripped):
                    if last is None and (x == "*" or y == "*"):
                        continue
                    point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                    points.append((point[0] / units, point[1] / units))
                    last = point
                segments.extend(zip(points, points[1:]))
    return cells, segments


options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
for layer in view.each_layer():
    if layer.source_name.startswith("Metal") or layer.source_name.startswith("Via"):
        layer.visible = False

# spares put into use in yellow, the changed nets' wiring in red
spares, nets = listing(binding_file)
nets = {net for net in nets if not net.startswith("spare_")}
cells, segments = placed_and_routed(def_file, set(spares), nets)
markers = []
for x, y in cells.values():
    marker = pya.Marker(view)
    marker.set_box(pya.DBox(x - 8.0, y - 8.0, x + 8.0, y + 8.0))
    marker.color = 0xFFFF00
    marker.frame_color = 0xFFFF00
    marker.line_width = 3
    markers.append(marker)
for start, end in segments:
    marker = pya.Marker(view)
    marker.set_path(pya.DPath([pya.DPoint(*start), pya.DPoint(*end)], 2.0))
    marker.color = 0xFF2020
    marker.frame_color = 0xFF2020
    marker.line_width = 2
    markers.append(marker)
print(f"image: {len(cells)} spares put into use and {len(segments)} wire segments of {len(nets)} nets marked")

view.zoom_fit()
view.save_image(image, 1600, 1000)
