import fnmatch
import os
import sys

import klayout.db as db

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
def_file, gds_file = sys.argv[1], sys.argv[2]
top_name = "ofe_top"

# Macros whose kit gives no layout stay as empty cells, so that sign-off takes them as black boxes.
no_layout = ["fakeram_*", "fakeregfile_*"]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# The technology file names its LEF relative to the DEF's folder, which would drop the vias here.
lef = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef, "asap7_tech_1x_201209.lef"),
    *[os.path.join(lef, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")],
    os.path.join(lef, "fakeram_256x64.lef"),
    os.path.join(lef, "fakeregfile_64x64.lef"),
]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# cell layouts from the kit
used = {layout.cell(index).name for index in top.each_child_cell()}
kit = db.Layout()
for flavour in ("R", "L", "SL"):
    kit.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
kit_cells = {cell.name: cell for cell in kit.each_cell()}

# Vias stay as the DEF reader drew them; every cell of the kit's libraries takes its layout from the GDS.
missing = []
for name in sorted(used):
    black_box = any(fnmatch.fnmatch(name, pattern) for pattern in no_layout)
    if not black_box and not fnmatch.fnmatch(name, "*_ASAP7_75t_*"):
        continue
    cell = layout.cell(name)
    cell.clear()
    if black_box:
        continue
    if name not in kit_cells:
        missing.append(name)
        continue
    cell.copy_tree(kit_cells[name])
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

for cell in list(layout.top_cells()):
    if cell.name != top_name:
        layout.delete_cell_rec(cell.cell_index())

layout.write(gds_file)
print(f"gds: {gds_file}, {len(used)} cells, black boxes {' '.join(n for n in sorted(used) if any(fnmatch.fnmatch(n, p) for p in no_layout))}")
