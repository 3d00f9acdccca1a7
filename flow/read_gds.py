"""usage: read_gds.py GDS RECORD_DIR -- the hand-off GDS as KLayout reads it"""
import fnmatch
import os
import re
import sys

import klayout.db as db

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
gds_file, record = sys.argv[1], sys.argv[2]
black_boxes = ["fakeram_*", "fakeregfile_*"]


def fail(message):
    print(f"FAIL: read gds: {message}")
    sys.exit(1)


# metal layers, labels and pins as the kit's technology file maps them
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as technology:
    mapping = dict(re.findall(r"'(M\d(?:\.LABEL|\.PIN)?) : (\d+/\d+)'", technology.read()))
if not mapping:
    fail("no layer map in the kit's technology file")

if not os.path.exists(gds_file):
    fail(f"no {gds_file}")
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"{gds_file} does not read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != ["ofe_top"]:
    fail(f"top cells {tops}, expected ofe_top alone")
top = layout.top_cell()
box = top.dbbox()
if box.empty():
    fail("ofe_top is empty")


def layer(name):
    number, datatype = map(int, mapping[name].split("/"))
    return layout.find_layer(number, datatype)


failures = []
metals = [f"M{index}" for index in range(1, 10)]
for metal in metals:
    index = layer(metal)
    if index is None or top.bbox(index).empty():
        failures.append(f"nothing drawn on {metal}")

# every label on a pin shape of its layer
labels = {}
for metal in metals:
    label_index, pin_index = layer(f"{metal}.LABEL"), layer(f"{metal}.PIN")
    if label_index is None:
        continue
    texts = db.Texts(top.begin_shapes_rec(label_index))
    pins = db.Region(top.begin_shapes_rec(pin_index)) if pin_index is not None else db.Region()
    placed = texts.interacting(pins)
    if placed.count() != texts.count():
        failures.append(f"{texts.count() - placed.count()} labels on {metal} lie on no pin shape")
    for text in texts.each():
        labels[text.string] = metal

# cells without layout are the SRAM black boxes alone
empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty())
unexpected = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in black_boxes)]
if unexpected:
    failures.append(f"{len(unexpected)} cells have no layout: {' '.join(unexpected[:10])}")
if not labels:
    failures.append("no pin label")

os.makedirs(record, exist_ok=True)
with open(os.path.join(record, "gds.ports"), "w") as ports:
    ports.write("".join(f"{name}\n" for name in sorted(labels) if name not in ("VDD", "VSS")))
with open(os.path.join(record, "gds.size"), "w") as size:
    size.write(f"{box.width():g} {box.height():g}\n")

for failure in failures:
    print(f"FAIL: read gds: {failure}")
if failures:
    sys.exit(1)
by_layer = {}
for name, metal in labels.items():
    by_layer[metal] = by_layer.get(metal, 0) + 1
print(f"read gds: ofe_top {box.width():g} x {box.height():g} um, {layout.cells()} cells, drawn on M1 to M9, "
      f"{len(labels)} pin labels ({', '.join(f'{metal} {count}' for metal, count in sorted(by_layer.items()))}), "
      f"black boxes {' '.join(empty)}")
print(f"PASS: read gds {gds_file}")
