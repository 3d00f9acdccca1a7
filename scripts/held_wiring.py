"""Held wiring for a routed ECO, on DEF files.

hold TECH_LEF PATCHED_DEF NETS RELEASED OUT_DEF
    Every net of the patched DEF that is not named in NETS or RELEASED becomes a special net whose shapes
    are its present wires, vias and patches, so that the router sees them as fixed metal. The nets in NETS
    stay regular and unrouted, and so do those in RELEASED, which lose their wires: these are held nets
    that a router violation showed to be in the way. A clock net or a net of a vd_* input is never
    released.
splice PATCHED_DEF ROUTED_DEF NETS RELEASED OUT_DEF
    The nets in NETS and RELEASED take their wiring from the routed DEF; everything else is the patched
    DEF's. RELEASED may be '-' for none, in both commands.
"""
import re
import sys


def layer_widths(lef_path, units):
    widths = {}
    layer = None
    routing = False
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
            routing = False
        elif words[0] == "TYPE" and layer:
            routing = words[1] == "ROUTING"
        elif words[0] == "WIDTH" and layer and routing and layer not in widths and len(words) >= 2:
            widths[layer] = round(float(words[1]) * units)
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


def sections(lines):
    """Yields (name, start, end) of the NETS and SPECIALNETS sections and the VIAS section."""
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(NETS|SPECIALNETS|VIAS) (\d+) ;", line)
        if match:
            found[match.group(1)] = [index, None]
        match = re.match(r"^END (NETS|SPECIALNETS|VIAS)\s*$", line)
        if match:
            found[match.group(1)][1] = index
    for name, (start, end) in found.items():
        if end is None:
            sys.exit(f"FAIL: section {name} has no end")
    return found


def entries(lines, start, end):
    """The statements of a section, each a list of lines, from '- name' to the line that ends with ';'."""
    result = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            if not line.strip():
                continue
            if not line.lstrip().startswith("- "):
                sys.exit(f"FAIL: unparsed line in a net section: {line.rstrip()}")
            current = [line]
        else:
            current.append(line)
        if line.rstrip().endswith(";"):
            result.append(current)
            current = None
    if current is not None:
        sys.exit("FAIL: a net statement has no end")
    return result


def entry_name(entry):
    return entry[0].split()[1]


def split_entry(entry):
    """The header (name, connections and properties before the wiring) and the wiring text."""
    text = "".join(entry).rstrip()
    if not text.endswith(";"):
        sys.exit(f"FAIL: statement without ';': {entry_name(entry)}")
    text = text[:-1]
    position = text.find("+ ROUTED")
    if position < 0:
        return text, ""
    rest = text[position + len("+ ROUTED"):]
    if re.search(r"\+ (?!ROUTED)", rest):
        sys.exit(f"FAIL: a property follows the wiring of {entry_name(entry)}")
    return text[:position], rest


def wiring_shapes(wiring, widths, name):
    """Rectangles (layer, x0, y0, x1, y1) and vias (layer, name, x, y) of a regular net's wiring."""
    rects = []
    vias = []
    for path in wiring.split(" NEW "):
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in widths:
            sys.exit(f"FAIL: {name} is routed on {layer}, which has no width")
        half = widths[layer] // 2
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                if len(values) != 2:
                    sys.exit(f"FAIL: {name} has a point with an extension or mask: {values}")
                x = point[0] if values[0] == "*" and point else int(values[0])
                y = point[1] if values[1] == "*" and point else int(values[1])
                if point is not None:
                    x0, x1 = sorted((point[0], x))
                    y0, y1 = sorted((point[1], y))
                    if x0 != x1 and y0 != y1:
                        sys.exit(f"FAIL: {name} has a diagonal segment")
                    rects.append((layer, x0 - half, y0 - half, x1 + half, y1 + half))
                point = (x, y)
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    sys.exit(f"FAIL: {name} has a patch that is not a rectangle")
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
                rects.append((layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
                index += 6
            elif re.match(r"^[A-Za-z]", token) and point is not None:
                vias.append((layer, token, point[0], point[1]))
            else:
                sys.exit(f"FAIL: {name} has an unparsed wiring word: {token}")
            index += 1
    return rects, vias


def special_entry(header, rects, vias):
    lines = ["    " + header.strip()]
    for layer, x0, y0, x1, y1 in rects:
        lines.append(f"      + RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )")
    first = True
    for layer, via, x, y in vias:
        lines.append(f"      {'+ ROUTED' if first else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
        first = False
    return "\n".join(lines) + " ;\n"


def read_nets(path):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        sys.exit("FAIL: no net to route")
    return set(names)


def hold(tech_lef, patched, nets_file, released_file, out):
    lines = open(patched).readlines()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:50])).group(1))
    widths = layer_widths(tech_lef, units)
    routed = read_nets(nets_file)
    released = set()
    if released_file != "-":
        released = {line.strip() for line in open(released_file) if line.strip()}
    found = sections(lines)
    nets_start, nets_end = found["NETS"]
    special_start, special_end = found["SPECIALNETS"]
    regular = []
    special = []
    seen = set()
    for entry in entries(lines, nets_start, nets_end):
        name = entry_name(entry)
        if name in routed:
            seen.add(name)
            regular.append("".join(entry))
            continue
        header, wiring = split_entry(entry)
        if name in released:
            if "+ USE CLOCK" in header or re.search(r"\( PIN vd_", header):
                sys.exit(f"FAIL: {name} is a clock or verdict net and is never released")
            seen.add(name)
            regular.append(header.rstrip() + " ;\n")
            continue
        rects, vias = wiring_shapes(wiring, widths, name)
        special.append(special_entry(header, rects, vias))
    missing = (routed | released) - seen
    if missing:
        sys.exit(f"FAIL: {len(missing)} nets to route are not in the DEF, such as {sorted(missing)[0]}")
    old_special = entries(lines, special_start, special_end)
    with open(out, "w") as target:
        target.writelines(lines[:special_start])
        target.write(f"SPECIALNETS {len(old_special) + len(special)} ;\n")
        for entry in old_special:
            target.write("".join(entry))
        target.writelines(special)
        target.write("END SPECIALNETS\n")
        target.writelines(lines[special_end + 1:nets_start])
        target.write(f"NETS {len(regular)} ;\n")
        target.writelines(regular)
        target.write("END NETS\n")
        target.writelines(lines[nets_end + 1:])
    print(f"hold: {len(special)} nets held as special wiring, {len(regular)} left to the router, "
          f"{len(released)} of them released")


def pin_count(entry):
    return len(re.findall(r"\(\s*\S+\s+\S+\s*\)", entry.split("+", 1)[0]))


def splice(patched, routed_def, nets_file, released_file, out):
    names = read_nets(nets_file)
    if released_file != "-":
        names |= {line.strip() for line in open(released_file) if line.strip()}
    routed_lines = open(routed_def).readlines()
    routed_found = sections(routed_lines)
    wiring = {}
    for entry in entries(routed_lines, *routed_found["NETS"]):
        if entry_name(entry) in names:
            wiring[entry_name(entry)] = "".join(entry)
    # a net left with its driver alone (a tie cell whose loads all moved) has nothing to route
    unrouted = [name for name in names if name not in wiring or
                ("+ ROUTED" not in wiring[name] and pin_count(wiring[name]) > 1)]
    if unrouted:
        sys.exit(f"FAIL: {len(unrouted)} nets came back without wiring, such as {sorted(unrouted)[0]}")
    lines = open(patched).readlines()
    found = sections(lines)
    nets_start, nets_end = found["NETS"]
    result = []
    replaced = 0
    for entry in entries(lines, nets_start, nets_end):
        name = entry_name(entry)
        if name in names:
            result.append(wiring[name])
            replaced += 1
        else:
            result.append("".join(entry))
    if replaced != len(names):
        sys.exit(f"FAIL: {len(names) - replaced} routed nets are not in the patched DEF")

    # vias that the router made and the patched DEF lacks
    extra_vias = []
    if "VIAS" in routed_found:
        known = set()
        if "VIAS" in found:
            known = {entry_name(entry) for entry in entries(lines, *found["VIAS"])}
        for entry in entries(routed_lines, *routed_found["VIAS"]):
            if entry_name(entry) not in known:
                extra_vias.append("".join(entry))
    if extra_vias and "VIAS" not in found:
        sys.exit("FAIL: the router made vias and the patched DEF has no VIAS section")
    with open(out, "w") as target:
        if extra_vias:
            vias_start, vias_end = found["VIAS"]
            count = len(entries(lines, vias_start, vias_end)) + len(extra_vias)
            target.writelines(lines[:vias_start])
            target.write(f"VIAS {count} ;\n")
            target.writelines(lines[vias_start + 1:vias_end])
            target.writelines(extra_vias)
            target.writelines(lines[vias_end:nets_start])
        else:
            target.writelines(lines[:nets_start])
        target.write(f"NETS {len(result)} ;\n")
        target.writelines(result)
        target.write("END NETS\n")
        target.writelines(lines[nets_end + 1:])
    print(f"splice: {replaced} nets take the router's wiring, {len(extra_vias)} new vias")


if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        sys.exit(__doc__)
