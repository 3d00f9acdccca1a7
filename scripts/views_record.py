#!/usr/bin/env python3
"""usage: views_record.py VIEWS_DIR RECORD_FILE READ... -- the record of the hand-off reads under
VIEWS_DIR/read"""
import glob
import os
import re
import sys

views, record_file, reads = sys.argv[1], sys.argv[2], sys.argv[3:]
read_dir = os.path.join(views, "read")

# views and tool of each read
READERS = {
    "abstract": ("OpenROAD", ["ofe_top.lef"]),
    "gds": ("KLayout", ["ofe_top.gds"]),
    "netlist_pg": ("OpenROAD", ["ofe_top_pg.v"]),
    "timing": ("OpenSTA", ["ofe_top.v", "ofe_top.spef", "ofe_top_{mode}_{corner}.sdc"]),
    "model": ("OpenSTA", ["ofe_top_{mode}_{corner}.lib"]),
}
# The kit's Liberty has timing groups on some output pins, and the power netlist links its cells from LEF alone.
KNOWN = [r"^Warning 1212: .* timing group from output port\.$",
         r"^\[WARNING ORD-2011\] LEF master \S+ has no liberty cell\.$"]
WARNING = re.compile(r"^(Warning|Error|\[WARNING|\[ERROR|FAIL:)|Traceback")

lines = [f"Hand-off views in {views}, each read by the tool that chip integration uses", ""]
failures = []
passes = 0
taken = set()
for read in reads:
    kind, _, scene = read.partition("_")
    if kind == "netlist":
        kind, scene = "netlist_pg", ""
    tool, files = READERS[kind]
    mode, _, corner = scene.partition("_")
    files = [name.format(mode=mode, corner=corner) for name in files]
    taken.update(files)
    log = os.path.join(read_dir, f"{read}.log")
    if not os.path.exists(log):
        failures.append(f"{read}: no log, so the read did not run")
        lines.append(f"FAIL  {read:18} {tool:9} {', '.join(files)}: not run")
        continue
    with open(log, errors="replace") as source:
        text = source.read().splitlines()
    # a read passes on its PASS line, with no warning beyond the known ones
    passed = any(line.startswith("PASS: read") for line in text)
    unexpected = [line for line in text if WARNING.search(line) and not any(re.search(known, line) for known in KNOWN)]
    details = [line.split(": ", 1)[1] for line in text if re.match(r"^read [a-z ]+[a-z_ ]*: ", line)]
    status = "pass" if passed and not unexpected else "FAIL"
    passes += status == "pass"
    lines.append(f"{status:5} {read:18} {tool:9} {', '.join(files)}")
    lines.extend(f"      {detail}" for detail in details)
    lines.extend(f"      {line}" for line in unexpected[:10])
    if status != "pass":
        failures.append(f"{read}: " + (unexpected[0] if unexpected else "no PASS line in its log"))


def names(path):
    if not os.path.exists(path):
        return None
    with open(path) as source:
        rows = [line.split("\t")[0] for line in source.read().splitlines() if line.strip()]
    return set(rows[1:] if path.endswith(".tsv") else rows)


# the same signal ports in every view that names them
lines.append("")
port_lists = {"abstract": "abstract_pins.tsv", "gds": "gds.ports", "power netlist": "netlist_pg.ports"}
port_lists.update({f"netlist {os.path.basename(path)[8:-6]}": os.path.basename(path)
                   for path in sorted(glob.glob(os.path.join(read_dir, "netlist_*_*.ports")))})
found = {view: names(os.path.join(read_dir, name)) for view, name in port_lists.items()}
missing = [view for view, ports in found.items() if ports is None]
present = {view: ports for view, ports in found.items() if ports}
reference = next(iter(present.values()), set())
differing = [view for view, ports in present.items() if ports != reference]
if missing or differing or not reference:
    failures.append(f"ports: missing from {missing}, differing in {differing}")
    lines.append(f"FAIL  ports: no list from {', '.join(missing) or 'none'},"
                 f" different in {', '.join(differing) or 'none'}")
else:
    lines.append(f"pass  ports: {', '.join(present)} name the same {len(reference)} signal ports")

sizes = {}
for view in ("abstract", "gds"):
    path = os.path.join(read_dir, f"{view}.size")
    if os.path.exists(path):
        with open(path) as source:
            sizes[view] = tuple(round(float(value), 3) for value in source.read().split())
if len(sizes) == 2 and len(set(sizes.values())) == 1:
    width, height = sizes["abstract"]
    lines.append(f"pass  outline: abstract and GDS {width:g} x {height:g} um")
else:
    failures.append(f"outline: {sizes}")
    lines.append(f"FAIL  outline: {sizes}")

# views that no read took
unread = sorted(name for name in os.listdir(views)
                if os.path.isfile(os.path.join(views, name)) and name not in taken)
lines.append("")
lines.extend(f"not read: {name}" for name in unread)
lines.append(f"views-read: {passes} of {len(reads)} reads pass, {len(failures)} failures")

with open(record_file, "w") as target:
    target.write("\n".join(lines) + "\n")
print("\n".join(lines))
for failure in failures:
    print(f"FAIL: views-read: {failure}")
sys.exit(1 if failures else 0)
