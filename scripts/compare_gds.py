import argparse
import concurrent.futures
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="Compare the flattened layers of one cell in two GDS files.")
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("top")
parser.add_argument("--allowed", nargs="*", default=[], metavar="LAYER",
                    help="layer names that may differ, such as Metal3 (every datatype) or Metal3.pin")
parser.add_argument("--jobs", type=int, default=4, help="layers compared at once, one thread each")
arguments = parser.parse_args()


def give_up(reason):
    print(f"FAIL gds_layers: cannot complete: {reason}")
    sys.exit(1)


def read_top(gds_file):
    if not os.path.isfile(gds_file):
        give_up(f"no file {gds_file}")
    layout = db.Layout()
    try:
        layout.read(gds_file)
    except Exception as error:
        give_up(f"cannot read {gds_file}: {error}")
    if not layout.has_cell(arguments.top):
        give_up(f"no cell {arguments.top} in {gds_file}")
    top = layout.cell(arguments.top)
    if top.bbox().empty():
        give_up(f"cell {arguments.top} in {gds_file} is empty")
    return layout, top


def open_store():
    global store
    store = db.DeepShapeStore()
    store.threads = 1


def compare(number):
    try:
        regions = []
        labels = []
        for layout, top in ((first, first_top), (second, second_top)):
            index = layout.find_layer(*number)
            if index is None:
                regions.append(db.Region())
                labels.append(db.Region())
            else:
                # The XOR ignores texts, so every label becomes a 2 dbu box
                # that carries its string, and must match in place and string.
                regions.append(db.Region(top.begin_shapes_rec(index), store))
                labels.append(db.Texts(top.begin_shapes_rec(index), store).polygons(1, "string"))

        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            difference.flatten()
            difference.merge()
        relabelled = (labels[0].not_(labels[1], db.Region.SamePropertiesConstraint)
                      + labels[1].not_(labels[0], db.Region.SamePropertiesConstraint))
        extent = difference.bbox() + relabelled.bbox()
        return difference.count(), difference.area(), relabelled.count(), str(extent.to_dtype(first.dbu)), None
    except Exception as error:
        return 0, 0, 0, "", str(error)


started = time.time()

# layer names from the kit's layer properties
try:
    layer_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    names = {}
    for entry in ElementTree.parse(layer_file).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0]
        if name and "/" in source:
            layer, datatype = source.split("/")
            names[(int(layer), int(datatype))] = name
except Exception as error:
    give_up(f"no layer names: {error}")
bases = {layer: name.split(".")[0] for (layer, datatype), name in names.items()}

# a bare name allows every datatype of its GDS layer, a dotted one only that purpose
allowed_layers = set()
allowed_purposes = set()
for name in arguments.allowed:
    layers = {layer for layer, base in bases.items() if base == name}
    purposes = {number for number, full_name in names.items() if full_name == name}
    if not layers and not purposes:
        give_up(f"unknown layer name {name}")
    allowed_layers |= layers
    allowed_purposes |= purposes

first, first_top = read_top(arguments.first)
second, second_top = read_top(arguments.second)
if first.dbu != second.dbu:
    give_up(f"database units differ ({first.dbu} and {second.dbu} um)")

numbers = sorted({(info.layer, info.datatype) for layout in (first, second)
                  for info in (layout.get_info(index) for index in layout.layer_indexes())})

# The workers are forked after both files are read, so they share the
# layouts, and each builds its own deep shape store.
context = multiprocessing.get_context("fork")
with concurrent.futures.ProcessPoolExecutor(arguments.jobs, context, open_store) as workers:
    try:
        results = list(workers.map(compare, numbers))
    except Exception as error:
        give_up(f"a worker stopped: {error!r}")

differing = []
broken = []
for number, result in zip(numbers, results):
    layer, datatype = number
    name = names.get(number, bases.get(layer, "unnamed"))
    polygons, area, texts, extent, error = result
    if error:
        print(f"ERROR {name} {layer}/{datatype}: cannot compare: {error}")
        broken.append(f"{name} ({layer}/{datatype}) unreadable")
        continue
    if polygons == 0 and texts == 0:
        continue
    is_allowed = layer in allowed_layers or number in allowed_purposes
    verdict = "allowed" if is_allowed else "not allowed"
    print(f"DIFF {name} {layer}/{datatype} {polygons} polygons {area * first.dbu ** 2:.6f} um2 {texts} texts"
          f" within {extent} {verdict}", flush=True)
    if not is_allowed:
        differing.append(f"{name} ({layer}/{datatype})")

print(f"INFO {len(numbers)} layers of {arguments.top} compared in {time.time() - started:.0f} s")
if differing or broken:
    print(f"FAIL gds_layers: {', '.join(differing + broken)}")
    sys.exit(1)
print("PASS gds_layers")
