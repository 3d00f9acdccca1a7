#!/usr/bin/env python3
"""usage: layout_sums.py record|check|masks ... -- checksums of a layout's DEF and of each layer of its GDS,
the check of a rebuilt start against a record, and the mask list of a metal-only change against it"""
import argparse
import hashlib
import os
import re
import sys
import time

import klayout.db as db

# layers that a metal-only change may touch, in every datatype
METAL_ONLY = {f"M{index}" for index in range(1, 8)} | {f"V{index}" for index in range(1, 7)}
PURPOSES = ("drawing", "pin", "label", "net", "blockage")


def stop(command, message):
    print(f"FAIL: {command}: {message}")
    sys.exit(1)


# layer names
def layer_names(command):
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    names = {}
    try:
        with open(properties) as source:
            for block in re.findall(r"<properties>(.*?)</properties>", source.read(), re.S):
                name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)\s*</name>", block)
                layer = re.search(r"<source>(\d+)/(\d+)@", block)
                if not (name and layer):
                    continue
                words = name.group(1).split()
                if len(words) > 1 and words[-1].lower() in PURPOSES:
                    label = words[0] if words[-1].lower() == "drawing" else f"{words[0]}.{words[-1].lower()}"
                else:
                    label = "_".join(words)
                names[f"{layer.group(1)}/{layer.group(2)}"] = label
        # The properties leave the die area unnamed, and the technology's layer map names it.
        with open(technology) as source:
            for label, key in re.findall(r"'([\w.]+) : (\d+/\d+)'", source.read()):
                names.setdefault(key, label)
    except OSError as error:
        stop(command, f"no layer names from the kit: {error}")
    missing = METAL_ONLY - {label.split(".")[0] for label in names.values()}
    if missing:
        stop(command, f"the kit's layer properties do not name {' '.join(sorted(missing))}")
    return names


def may_change(label):
    return label.split(".")[0] in METAL_ONLY


# def checksum
def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# gds checksums
def shape_text(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_text():
        return f"text {shape.text}"
    raise ValueError(f"a shape of a kind that GDS does not hold: {shape}")


def placement(instance):
    text = str(instance.cplx_trans) if instance.is_complex() else str(instance.trans)
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    elif instance.size() != 1:
        raise ValueError("an array of instances that is not regular, which GDS does not hold")
    return text


# Each cell's digest of a layer covers its own shapes and, for every instance of a cell that carries the layer,
# that cell's digest with the placement. Entries are sorted before hashing, so that shape, instance and cell
# order and cell names do not count. The digest is that of the top cell.
def layout_sums(command, gds):
    if not os.path.isfile(gds):
        stop(command, f"no {gds}")
    started = time.time()
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        stop(command, f"{gds} does not read: {error}")
    read_time = time.time() - started
    tops = list(layout.top_cells())
    if len(tops) != 1:
        stop(command, f"{gds} has {len(tops)} top cells, expected one")

    keys = {index: f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
            for index in layout.layer_indexes()}
    cells = {}
    try:
        for cell_index in layout.each_cell_bottom_up():
            cell = layout.cell(cell_index)
            entries, counts = {}, {}
            for index, key in keys.items():
                shapes = cell.shapes(index)
                if shapes.is_empty():
                    continue
                entries[key] = [shape_text(shape) for shape in shapes.each()]
                counts[key] = shapes.size()
            for instance in cell.each_inst():
                child = cells[instance.cell_index]
                if not child:
                    continue
                where, repeat = placement(instance), instance.size()
                for key, (digest, count) in child.items():
                    entries.setdefault(key, []).append(f"cell {digest} {where}")
                    counts[key] = counts.get(key, 0) + count * repeat
            cells[cell_index] = {key: (hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest(), counts[key])
                                 for key, lines in entries.items()}
    except ValueError as error:
        stop(command, f"{gds}: {error}")
    sums = cells[tops[0].cell_index()]
    header = {"dbu": f"{layout.dbu:g}", "top": tops[0].name}
    print(f"{command}: {gds} read in {read_time:.1f} s, digests in {time.time() - started - read_time:.1f} s, "
          f"{layout.cells()} cells, {len(sums)} layers")
    return header, sums


def layer_order(key):
    return tuple(int(part) for part in key.split("/"))


# record file
def read_record(command, path):
    record = {"def": None, "gds": {}, "layers": {}}
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        stop(command, f"no record: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] == "def" and len(fields) == 2:
            record["def"] = fields[1]
        elif fields[0] == "gds" and len(fields) == 5 and fields[1] == "dbu" and fields[3] == "top":
            record["gds"] = {"dbu": fields[2], "top": fields[4]}
        elif fields[0] == "layer" and len(fields) == 5 and re.fullmatch(r"\d+/\d+", fields[1]) \
                and fields[3].isdigit() and re.fullmatch(r"[0-9a-f]{64}", fields[4]):
            record["layers"][fields[1]] = (fields[4], int(fields[3]))
        else:
            stop(command, f"{path} line {number} does not parse: {line}")
    if not record["gds"] or not record["layers"]:
        stop(command, f"{path} holds no gds or layer lines")
    return record


def record(arguments):
    names = layer_names("record")
    if arguments.def_file and not os.path.isfile(arguments.def_file):
        stop("record", f"no {arguments.def_file}")
    header, sums = layout_sums("record", arguments.gds)
    lines = [
        f"# written by scripts/layout_sums.py record from {arguments.source}",
        "# The def line is the file's SHA-256. A layer line gives the GDS layer/datatype, the kit's name, the flat",
        "# shape count and a SHA-256 of the cell tree's shapes on the layer, independent of shape and cell order.",
        *([f"def {file_sum(arguments.def_file)}"] if arguments.def_file else []),
        f"gds dbu {header['dbu']} top {header['top']}",
    ]
    for key in sorted(sums, key=layer_order):
        digest, count = sums[key]
        lines.append(f"layer {key} {names.get(key, '-')} {count} {digest}")
    with open(arguments.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"record: {arguments.out}, {len(sums)} layers")


def check(arguments):
    names = layer_names("start check")
    recorded = read_record("start check", arguments.record)
    failures = []
    if not os.path.isfile(arguments.def_file):
        stop("start check", f"no {arguments.def_file}")
    if recorded["def"] is None:
        stop("start check", f"{arguments.record} holds no def line")
    def_sum = file_sum(arguments.def_file)
    if def_sum != recorded["def"]:
        failures.append(f"{arguments.def_file} has SHA-256 {def_sum}, the record {recorded['def']}")
    header, sums = layout_sums("start check", arguments.gds)
    for field in ("dbu", "top"):
        if header[field] != recorded["gds"][field]:
            failures.append(f"{arguments.gds} has {field} {header[field]}, the record {recorded['gds'][field]}")
    for key in sorted(set(sums) | set(recorded["layers"]), key=layer_order):
        digest, count = sums.get(key, ("none", 0))
        recorded_digest, recorded_count = recorded["layers"].get(key, ("none", 0))
        if digest != recorded_digest:
            failures.append(f"layer {key} ({names.get(key, 'unnamed')}) differs from the record "
                            f"({count} shapes, {recorded_count} recorded)")
    for failure in failures:
        print(f"FAIL: start check: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS: start check: {arguments.def_file} and {len(sums)} layers of {arguments.gds} equal the record")


def masks(arguments):
    names = layer_names("mask list")
    recorded = read_record("mask list", arguments.record)
    header, sums = layout_sums("mask list", arguments.gds)
    failures = []
    if header != recorded["gds"]:
        failures.append(f"{arguments.gds} has dbu {header['dbu']} and top {header['top']}, the record "
                        f"dbu {recorded['gds']['dbu']} and top {recorded['gds']['top']}")
    rows, changed = [], []
    for key in sorted(set(sums) | set(recorded["layers"]), key=layer_order):
        digest, count = sums.get(key, ("none", 0))
        recorded_digest, recorded_count = recorded["layers"].get(key, ("none", 0))
        label = names.get(key, "unnamed")
        allowed = may_change(label)
        differs = digest != recorded_digest
        rows.append(f"{label},{key},{recorded_count},{count},{'yes' if differs else 'no'},{'yes' if allowed else 'no'}")
        if differs:
            changed.append(label)
            if not allowed:
                failures.append(f"layer {key} ({label}) differs from the record ({count} shapes, {recorded_count} "
                                f"recorded), and only M1 to M7 and V1 to V6 may change")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as target:
        target.write(f"# written by scripts/layout_sums.py masks from {arguments.gds} against {arguments.record}\n")
        target.write("layer,gds,recorded_shapes,shapes,changed,may_change\n")
        target.write("\n".join(rows) + "\n")
    print(f"mask list: {arguments.out}, changed: {' '.join(changed) or 'none'}")
    for failure in failures:
        print(f"FAIL: mask list: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS: mask list: {len(changed)} of {len(rows)} layers changed, all within M1 to M7 and V1 to V6")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("record")
command.add_argument("--def", dest="def_file")
command.add_argument("--gds", required=True)
command.add_argument("--source", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=record)
command = commands.add_parser("check")
command.add_argument("--record", required=True)
command.add_argument("--def", dest="def_file", required=True)
command.add_argument("--gds", required=True)
command.set_defaults(run=check)
command = commands.add_parser("masks")
command.add_argument("--record", required=True)
command.add_argument("--gds", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=masks)
arguments = parser.parse_args()
arguments.run(arguments)
