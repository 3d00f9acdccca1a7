import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
def_file, png_file = sys.argv[1], sys.argv[2]
by_unit = "units" in sys.argv[3:]
width_px = next((int(arg) for arg in sys.argv[3:] if arg.isdigit()), 1600)

# a change's mapping (used=FILE): the spares that its join lines name are drawn apart, each in a frame
mapping = next((arg.split("=", 1)[1] for arg in sys.argv[3:] if arg.startswith("used=")), None)
used = set()
if mapping:
    for line in open(mapping):
        words = line.split("#", 1)[0].split()
        if words[:1] == ["join"]:
            used.add(words[1].split("/")[0])

# cell sizes from the kit's LEF
sizes = {}
for lef in glob.glob(os.path.join(platform, "lef", "*.lef")):
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))

text = open(def_file).read()
dbu_per_micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / dbu_per_micron for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]


units = [("u_sb.", 0xd02020), ("u_trig.", 0xff8000), ("u_axil.", 0x8020c0), ("u_clk_rst.", 0x000000),
         (".u_fire.", 0x2050d0), (".u_csum.", 0x20a0a0), (".u_xbar.", 0x20a040), (".u_fifo.", 0xc0a000),
         (".u_tx.", 0x806000), (".u_tmpl.", 0xe060a0), ("g_sess", 0x00e0e0)]


def unit(name, master):
    if master.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if master.startswith(("TAPCELL", "FILL", "DECAP")):
        return None
    for index, (part, colour) in enumerate(units):
        if part in name:
            return f"unit{index}"
    return "logic"


def kind(master):
    if master.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith(("BUF", "INV", "HB")):
        return "buffer"
    if master.startswith(("TAPCELL", "FILL", "DECAP")):
        return None
    return "logic"


colours = {"macro": 0xc03020, "flop": 0x2050d0, "gate": 0x20a040, "buffer": 0xe0b000, "logic": 0x909090,
           "region": 0x000000, "pin": 0xd000d0, "spare": 0x000000, "used": 0x00b000}
if by_unit:
    colours = {"macro": 0x604040, "logic": 0xd8d8d8, "region": 0x000000, "pin": 0xd000d0, "spare": 0x000000,
               "used": 0x00b000}
    colours.update({f"unit{index}": colour for index, (part, colour) in enumerate(units)})
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(colours)}


def add(name, x0, y0, x1, y1):
    top.shapes(layers[name]).insert(db.DBox(x0, y0, x1, y1))


components = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components):
    name, master = match.group(1).replace("\\", ""), match.group(2)
    x, y, orient = float(match.group(3)) / dbu_per_micron, float(match.group(4)) / dbu_per_micron, match.group(5)
    group = unit(name, master) if by_unit else kind(master)
    if name.startswith("spare_") and group is not None:
        group = "spare"
    if group is None or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if name in used:
        add("used", x, y, x + width, y + height)
        for edge in ((x - 3, y - 3, x + width + 3, y - 2.4), (x - 3, y + height + 2.4, x + width + 3, y + height + 3),
                     (x - 3, y - 3, x - 2.4, y + height + 3), (x + width + 2.4, y - 3, x + width + 3, y + height + 3)):
            add("used", *edge)
        continue
    add(group, x, y, x + width, y + height)

if "REGIONS" in text:
    for line in text.split("REGIONS", 1)[1].split("END REGIONS", 1)[0].splitlines():
        for box in re.findall(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", line):
            x0, y0, x1, y1 = (float(v) / dbu_per_micron for v in box)
            for edge in ((x0, y0, x1, y0 + 0.3), (x0, y1 - 0.3, x1, y1), (x0, y0, x0 + 0.3, y1), (x1 - 0.3, y0, x1, y1)):
                add("region", *edge)

pins = text.split("\nPINS", 1)[1].split("END PINS", 1)[0]
for match in re.finditer(r"PLACED \( (\S+) (\S+) \)", pins):
    x, y = float(match.group(1)) / dbu_per_micron, float(match.group(2)) / dbu_per_micron
    add("pin", x - 0.4, y - 0.4, x + 0.4, y + 0.4)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("top").cell_index(), index)
for name, colour in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(colours).index(name) + 1}/0@{index + 1}"
    node.fill_color = node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
view.save_image(png_file, width_px, int(width_px * (die[3] - die[1] + 4) / (die[2] - die[0] + 4)))
