"""Writes the design file of one speed grade: the source's clk_core period and target set to the grade's."""
import json
import sys

source, period_ns, target = sys.argv[1:4]
design = json.load(open(source))

core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(core) != 1:
    sys.exit(f"{source}: {len(core)} clk_core entries, one expected")
core[0]["period_ns"] = float(period_ns)
core[0]["target_ns"] = float(period_ns)

json.dump(design, open(target, "w"), indent=2)
open(target, "a").write("\n")
