#!/usr/bin/env python3
"""usage: views_compare.py MODEL.lib FLAT.tsv REPORT BOUND_PS -- every arc and check of a timing model against
the same arc in flat timing (flow/compare_views.tcl); fails on an arc further apart than the bound or found on
one side only, and on a reset wire above the block's own bound or a reset pin checked on one side only"""
import bisect
import gzip
import re
import sys

model_file, flat_file, report_file, bound = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
failures = []


def stop(message):
    print(f"FAIL: views-compare: {message}")
    sys.exit(1)


# flat side: a header with the conditions, one row an arc, and a closing line
try:
    with open(flat_file) as source:
        lines = source.read().splitlines()
except OSError as error:
    stop(f"no flat timing: {error}")
if not lines or not lines[-1].startswith("# end,"):
    stop(f"{flat_file} is cut short")
header = dict(re.findall(r"(\w+) (\S+)", lines[0].lstrip("# ")))
try:
    scene = f"{header['mode']} {header['corner']}"
    load, slew = float(header["load"]), float(header["slew"])
    resets = set() if header["resets"] == "none" else set(header["resets"].split(","))
except (KeyError, ValueError):
    stop(f"{flat_file} has no conditions in its first line")
flat = {}
# the block's own bound on each reset wire, which no model arc states
wires, limits = {}, {}
for number, line in enumerate(lines[1:-1], 2):
    fields = line.split("\t")
    try:
        value = float(fields[6])
    except (IndexError, ValueError):
        stop(f"{flat_file}:{number}: not an arc: {line}")
    if len(fields) != 7:
        stop(f"{flat_file}:{number}: not an arc: {line}")
    if fields[0] in ("reset_wire", "reset_limit"):
        (wires if fields[0] == "reset_wire" else limits)[tuple(fields[1:6])] = value
    else:
        flat[tuple(fields[:6])] = value


# model side: a Liberty reader for the groups, attributes and tables that a model holds
class Group:
    def __init__(self, kind, names):
        self.kind, self.names, self.attributes, self.groups = kind, names, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(text):
    tokens = [token for token in TOKEN.findall(text) if not (token.isspace() or token.startswith("/*") or token == "\\\n")]
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def group(kind, names):
        node = Group(kind, names)
        while tokens[position] != "}":
            name = take()
            if take() == ":":
                node.attributes[name] = take().strip('"')
            else:
                values = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        values.append(token.strip('"'))
                take()
                if tokens[position] == "{":
                    take()
                    node.groups.append(group(name, values))
                    take()
                    continue
                node.attributes[name] = values
            if tokens[position] == ";":
                take()
        return node

    kind = take()
    take()
    names = [take()]
    take()
    take()
    return group(kind, names)


opener = gzip.open if model_file.endswith(".gz") else open
try:
    with opener(model_file, "rt") as source:
        library = read_liberty(source.read())
except OSError as error:
    stop(f"no model: {error}")
except (IndexError, ValueError) as error:
    stop(f"{model_file} does not parse: {error}")
if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
    stop(f"{model_file} is not in ps and fF")
templates = {group.names[0]: group for group in library.find("lu_table_template")}
cells = library.find("cell")
if len(cells) != 1:
    stop(f"{model_file} holds {len(cells)} cells, not one")
pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = max(0, min(len(axis) - 2, bisect.bisect_right(axis, x) - 1))
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - low) / (high - low)


# a table at the given axis values, with linear interpolation and extrapolation as OpenSTA does
def lookup(table, point):
    rows = [[float(value) for value in row.split(",")] for row in table.attributes["values"]]
    if table.names[0] == "scalar":
        return rows[0][0]
    template = templates[table.names[0]]
    variables = [template.attributes[f"variable_{index}"] for index in (1, 2) if f"variable_{index}" in template.attributes]
    axes = [[float(value) for value in (table.attributes.get(f"index_{index}") or template.attributes[f"index_{index}"])[0].split(",")]
            for index in range(1, len(variables) + 1)]
    if len(axes) == 1:
        return interpolate(axes[0], rows[0], point[variables[0]])
    return interpolate(axes[0], [interpolate(axes[1], row, point[variables[1]]) for row in rows], point[variables[0]])


# The writer puts the early times of an output in a second group with an sdf_cond.
KINDS = {"setup_rising": ("setup", "rise", "max"), "hold_rising": ("hold", "rise", "min"),
         "setup_falling": ("setup", "fall", "max"), "hold_falling": ("hold", "fall", "min"),
         "recovery_rising": ("setup", "rise", "max"), "removal_rising": ("hold", "rise", "min"),
         "min_pulse_width": ("min_pulse_width", "rise", "max"), "minimum_period": ("minimum_period", "rise", "max")}
model = {}


def add(key, value):
    if key in model:
        failures.append(f"{' '.join(key)}: two arcs in the model")
    model[key] = value


for pin in pins:
    port = pin.names[0]
    for timing in pin.find("timing"):
        role = timing.attributes.get("timing_type", "combinational")
        clock = timing.attributes.get("related_pin", port)
        tables = {group.kind: group for group in timing.groups}
        try:
            if role in ("rising_edge", "falling_edge"):
                edge = "rise" if role == "rising_edge" else "fall"
                side = "min" if "sdf_cond" in timing.attributes else "max"
                for transition in ("rise", "fall"):
                    capacitance = float(pin.attributes.get(f"{transition}_capacitance", pin.attributes["capacitance"]))
                    point = {"input_net_transition": slew, "total_output_net_capacitance": capacitance + load}
                    for kind, table in (("clock_to_output", f"cell_{transition}"), ("output_transition", f"{transition}_transition")):
                        if table in tables:
                            add((kind, port, clock, edge, transition, side), lookup(tables[table], point))
            elif role in ("min_clock_tree_path", "max_clock_tree_path"):
                for transition in ("rise", "fall"):
                    add(("clock_tree", port, port, "rise", transition, role[:3]),
                        lookup(tables[f"cell_{transition}"], {"input_net_transition": slew}))
            elif role in KINDS:
                kind, edge, side = KINDS[role]
                if kind == "setup" and port in resets:
                    kind = "reset_setup"
                point = {"related_pin_transition": slew, "constrained_pin_transition": slew}
                for transition in ("rise", "fall"):
                    if f"{transition}_constraint" in tables:
                        add((kind, port, clock, edge, transition, side), lookup(tables[f"{transition}_constraint"], point))
            else:
                failures.append(f"{port} from {clock}: {role} arcs are not compared")
        except (KeyError, IndexError, ValueError) as error:
            failures.append(f"{port} from {clock}: {role} table does not read ({error})")
if not model:
    stop(f"{model_file} holds no arc")

# both sides, arc by arc
rows = []
for key in sorted(set(model) | set(flat)):
    arc = " ".join(key)
    if key not in flat:
        failures.append(f"{arc}: in the model only")
    elif key not in model:
        failures.append(f"{arc}: in flat timing only")
    else:
        difference = model[key] - flat[key]
        rows.append((key, model[key], flat[key], difference))
        if abs(difference) > bound:
            failures.append(f"{arc}: model {model[key]:.2f} ps, flat {flat[key]:.2f} ps, {difference:+.2f} ps")
rows.sort(key=lambda row: -abs(row[3]))

# reset pins: the wire inside the block against its bound, and the same pins on both sides
wire_rows = []
for key in sorted(set(wires) | set(limits)):
    arc = " ".join(key)
    if key[0] not in resets:
        failures.append(f"reset wire {arc}: not a reset pin")
    elif key not in limits:
        failures.append(f"reset wire {arc}: no bound measured")
    elif key not in wires:
        failures.append(f"reset wire {arc}: bound without a wire")
    else:
        wire_rows.append((key, wires[key], limits[key]))
        if wires[key] > limits[key]:
            failures.append(f"reset wire {arc}: {wires[key]:.2f} ps inside the block, above its bound of {limits[key]:.2f} ps")
model_resets = {key[1] for key in model if key[0] == "reset_setup"}
wire_resets = {key[0] for key in wires}
for port in sorted(model_resets - wire_resets):
    failures.append(f"reset wire {port}: arcs in the model, no wire measured flat")
for port in sorted(wire_resets - model_resets):
    failures.append(f"reset wire {port}: wire measured flat, no arc in the model")

kinds = sorted({row[0][0] for row in rows})
report = [f"views-compare {scene}: {model_file} against flat timing in {flat_file}",
          f"{load:g} fF on every output, {slew:g} ps at every input, bound {bound:g} ps, difference = model - flat",
          "flat: checks derated, delays and clock tree without derates, pulse width without reconvergence removal", "",
          f"{'kind':18} {'arcs':>6} {'above':>6} {'largest':>9}  arc"]
for kind in kinds:
    chosen = [row for row in rows if row[0][0] == kind]
    worst = chosen[0]
    above = sum(abs(row[3]) > bound for row in chosen)
    report.append(f"{kind:18} {len(chosen):6} {above:6} {worst[3]:+9.2f}  {' '.join(worst[0][1:])}")
report.append(f"{'reset_wire':18} {len(wire_rows):6} {sum(row[1] > row[2] for row in wire_rows):6} "
              f"{max((row[1] - row[2] for row in wire_rows), default=0):+9.2f}  inside less bound, flat only")
report += ["", f"{'reset wire':18} {'clock':9} {'data':5} {'inside':>9} {'bound':>9} {'slack':>9}"]
for key, wire, limit in wire_rows:
    report.append(f"{key[0]:18} {key[1]:9} {key[3]:5} {wire:9.2f} {limit:9.2f} {limit - wire:9.2f}")
report += ["", f"{'kind':18} {'port':18} {'clock':9} {'edge':5} {'data':5} {'side':5} {'model':>9} {'flat':>9} {'diff':>8}"]
for key, model_value, flat_value, difference in rows:
    kind, port, clock, edge, transition, side = key
    report.append(f"{kind:18} {port:18} {clock:9} {edge:5} {transition:5} {side:5} {model_value:9.2f} {flat_value:9.2f} {difference:+8.2f}")
report += [""] + [f"FAIL: {failure}" for failure in failures]
with open(report_file, "w") as target:
    target.write("\n".join(report) + "\n")

print("\n".join(report[:len(kinds) + 6]))
for failure in failures:
    print(f"FAIL: views-compare {scene}: {failure}")
print(f"views-compare {scene}: {len(rows)} arcs on both sides, {len(failures)} failures, report {report_file}")
sys.exit(1 if failures else 0)
