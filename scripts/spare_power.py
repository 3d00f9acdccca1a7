"""Power and leakage of a sign-off run with and without the spare cells.

usage: spare_power.py RUN_NAME SIGNOFF_DIR MAPPING|- OUT_TSV

Reads sign-off's own power table (power/instances.tsv), the activity that its power run annotated
(activity/activity.tcl) and the Liberty files that it read (power/power.tcl). The clock pins of the spare
flip-flops load the clock trees, whose buffers carry that switching power, so it is counted as the pins'
capacitance at their annotated toggle rate; the wire from the tree to each pin is not counted.
"""
import gzip
import re
import sys

SPARE = re.compile(r"^spare_\d+_")


def fail(message):
    print(f"FAIL: spare_power: {message}")
    sys.exit(1)


def opened(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def used_spares(mapping):
    if mapping == "-":
        return set()
    used = set()
    for line in open(mapping):
        words = line.split("#", 1)[0].split()
        if words and words[0] == "join":
            used.add(words[1].split("/")[0])
    if not used:
        fail(f"{mapping} names no spare")
    return used


def liberty_files(power_tcl):
    text = open(power_tcl).read()
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    if not match:
        fail(f"no Liberty list in {power_tcl}")
    return re.findall(r'"([^"]+)"', match.group(1))


def clock_pin_caps(libraries, cells):
    """CLK pin capacitance (F) of each named cell, and the library's nominal voltage."""
    caps = {}
    volts = None
    units = {"ff": 1e-15, "pf": 1e-12}
    for path in libraries:
        text = opened(path).read()
        match = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
        if match and volts is None:
            volts = float(match.group(1))
        for cell in cells - set(caps):
            start = text.find(f"cell ({cell})")
            if start < 0:
                continue
            pin = re.search(r"pin\s*\(\s*CLK\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([0-9.eE+-]+)", text[start:])
            if not pin:
                fail(f"no CLK capacitance for {cell} in {path}")
            unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
            if not unit or unit.group(2).lower() not in units:
                fail(f"no capacitive load unit in {path}")
            caps[cell] = float(pin.group(1)) * float(unit.group(1)) * units[unit.group(2).lower()]
    missing = cells - set(caps)
    if missing:
        fail(f"no Liberty cell for {sorted(missing)}")
    if volts is None:
        fail("no nominal voltage in the Liberty files")
    return caps, volts


def main():
    run, folder, mapping, out = sys.argv[1:5]
    used = used_spares(mapping)

    sums = {key: [0.0, 0.0, 0.0, 0.0] for key in ("all", "unused", "used")}
    flop_cells = {}
    count = {"unused": 0, "used": 0}
    rows = 0
    with open(f"{folder}/power/instances.tsv") as table:
        header = table.readline().split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w\n"]:
            fail(f"unexpected header in {folder}/power/instances.tsv")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"cannot read '{line.strip()}'")
            name, cell = fields[0], fields[1]
            values = [float(value) for value in fields[2:]]
            rows += 1
            groups = ["all"]
            if SPARE.match(name):
                kind = "used" if name in used else "unused"
                groups.append(kind)
                count[kind] += 1
                if "_ff_" in name:
                    flop_cells[name] = cell
            for group in groups:
                sums[group] = [total + value for total, value in zip(sums[group], values)]
    if not rows or not count["unused"]:
        fail(f"no instances or no spares in {folder}/power/instances.tsv")
    if count["used"] == 0 and used:
        fail(f"none of the mapping's spares is in {folder}/power/instances.tsv")

    toggles = {}
    for line in open(f"{folder}/activity/activity.tcl"):
        match = re.match(r'set "::so::activity\((spare_\d+_ff_\w+)\.CLK\)" \{(\S+) (\S+)\}', line)
        if match:
            toggles[match.group(1)] = float(match.group(2))
    missing = set(flop_cells) - set(toggles)
    if missing:
        fail(f"no clock activity for {len(missing)} spare flip-flops, such as {sorted(missing)[0]}")
    caps, volts = clock_pin_caps(liberty_files(f"{folder}/power/power.tcl"), set(flop_cells.values()))
    # 0.5 C V^2 per transition
    clock_pins_w = sum(0.5 * caps[cell] * volts ** 2 * toggles[name] for name, cell in flop_cells.items())

    # sign-off's totals, which also hold the macros' power; the table gives the spares' share
    report = open(f"{folder}/report.json").read()
    figures = {}
    for figure in ("power_mw", "leakage_power_mw"):
        match = re.search(r'"%s": ([0-9.eE+-]+)' % figure, report)
        if not match:
            fail(f"no {figure} in {folder}/report.json")
        figures[figure] = float(match.group(1))
    mw = 1e3
    total = figures["power_mw"]
    leakage = figures["leakage_power_mw"]
    unused_total = sums["unused"][3] * mw + clock_pins_w * mw
    unused_leakage = sums["unused"][2] * mw
    used_total = sums["used"][3] * mw
    lines = [
        f"# written by scripts/spare_power.py from sign-off's power table of {run}; mW",
        "run\tpower_mw\tleakage_mw\tspares_unused\tunused_power_mw\tunused_leakage_mw\tflop_clock_pins_mw"
        "\tspares_used\tused_power_mw\tpower_without_unused_mw\tleakage_without_unused_mw",
        "\t".join([run, f"{total:.3f}", f"{leakage:.4f}", str(count["unused"]), f"{unused_total:.4f}",
                   f"{unused_leakage:.4f}", f"{clock_pins_w * mw:.4f}", str(count["used"]), f"{used_total:.4f}",
                   f"{total - unused_total:.3f}", f"{leakage - unused_leakage:.4f}"]),
    ]
    open(out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))


main()
