import re

import pya


def placed_cells(path):
    cells = {}
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and not match.group(2).startswith("sg13g2_fill"):
                    cells[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return cells


options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
for layer in view.each_layer():
    if layer.source_name.startswith("Metal1") or layer.source_name.startswith("Via"):
        layer.visible = False

# cells that the ECO added, each marked with a square larger than the cell
before = placed_cells(base_def)
after = placed_cells(def_file)
added = [place for name, place in after.items() if name not in before]
markers = []
for x, y in added:
    marker = pya.Marker(view)
    marker.set_box(pya.DBox(x - 6.0, y - 6.0, x + 6.0, y + 6.0))
    marker.color = 0xFFFF00
    marker.frame_color = 0xFFFF00
    marker.line_width = 3
    markers.append(marker)
print(f"eco_image: {len(added)} added cells marked")

view.zoom_fit()
view.save_image(image, 1600, 1000)
