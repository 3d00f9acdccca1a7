import glob
import os
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(check, message):
    print(f"FAIL: {check}: {message}")
    sys.exit(1)


def cell_sizes(check):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    sizes = {}
    blocks = set()
    for lef in glob.glob(os.path.join(platform, "lef", "*.lef")):
        name = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and name:
                blocks.add(name)
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = float(words[1]) * float(words[3])
    if not sizes:
        fail(check, f"no cell sizes in {platform}/lef")
    return sizes, blocks


def components(check, def_file):
    """(instance, master) of every component in a DEF."""
    if not os.path.isfile(def_file):
        fail(check, f"no DEF {def_file}")
    text = open(def_file).read()
    start = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    end = text.find("END COMPONENTS")
    if not start or end < 0:
        fail(check, f"{def_file} has no COMPONENTS section")
    found = re.findall(r"^\s*- (\S+) (\S+)", text[start.end():end], re.M)
    if len(found) != int(start.group(1)):
        fail(check, f"{def_file} declares {start.group(1)} components and {len(found)} were read")
    return found


def standard_cells(check, def_file):
    """(instance, master, area) of every standard cell that is not fill, tap or decap."""
    sizes, blocks = cell_sizes(check)
    cells = []
    for instance, master in components(check, def_file):
        if master in blocks or PHYSICAL.match(master):
            continue
        if master not in sizes:
            fail(check, f"{instance} is a {master}, which no LEF describes")
        cells.append((instance, master, sizes[master]))
    if not cells:
        fail(check, f"{def_file} has no standard cells")
    return cells
