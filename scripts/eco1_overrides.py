"""Where ECO 1 forces the state logic of a killed session, found from the release netlist.

usage: eco1_overrides.py NETLIST LIBERTY_DIR OUT

Each session's three state bits are computed by gates that the verdict inputs reach (the verdict region)
and by gates that they do not. The verdict region is left as it is. For a session that the kill takes,
some of the region's other input pins are held at a constant chosen so that the region gives COMMITTED
or KILLED on a verdict and EXPIRED without one, whatever the rest of them carry. In the same way, inputs
of the gates that only the session's timer uses are held so that the timer is cleared. OUT lists, for
every session, each pin to hold and its constant: 'session instance pin net value'.

The state holds are found by trying every value of the region's inputs. The timer holds are screened with
4,096 random values of the timer and of every other input, and the equivalence check of the ECO proves both.
"""
import glob
import gzip
import itertools
import random
import re
import sys

SESSIONS = 32
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
COMBINATIONS = 8
ALL = (1 << COMBINATIONS) - 1


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    driver = {}
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, pin)
    if not cells:
        fail(f"no cells in {path}")
    return driver, cells


def read_functions(directory):
    functions = {}
    for path in glob.glob(f"{directory}/asap7sc7p5t_*_RVT_SS_nldm_*.lib*"):
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+?)_ASAP7_75t_R"?\s*\)', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n    \}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                if function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell.group(1), pin.group(1))] = compile(expression, expression, "eval")
    if not functions:
        fail(f"no cell functions in {directory}")
    return functions


def is_register(cell):
    return cell.startswith(("SDF", "DFF", "ICG"))


def base(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def load_map(cells):
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append(name)
    return loads


def fanout_registers(start, cells, loads):
    registers = set()
    seen = set()
    pending = [start]
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        for pin, net in cells[name][1].items():
            if pin not in OUTPUTS:
                continue
            for load in loads.get(net, []):
                if is_register(cells[load][0]):
                    registers.add(load)
                else:
                    pending.append(load)
    return registers


def verdict_nets(cells, loads):
    """Every net that a verdict input reaches through logic, and the gates on the way."""
    nets = {net for net in loads if re.fullmatch(r"vd_(valid|kill|mask\[\d+\])", net)}
    if len(nets) != SESSIONS + 2:
        fail(f"found {len(nets)} verdict inputs, not {SESSIONS + 2}")
    gates = set()
    pending = list(nets)
    while pending:
        for name in loads.get(pending.pop(), []):
            cell, pins = cells[name]
            if is_register(cell) or name in gates:
                continue
            gates.add(name)
            for pin, net in pins.items():
                if pin in OUTPUTS and net not in nets:
                    nets.add(net)
                    pending.append(net)
    return nets, gates


def region(session, driver, cells, nets, gates):
    """The verdict region of a session's state bits: its gates in order, and its other input nets."""
    ends = []
    for bit in range(3):
        name = f"u_sb.state_q[{3 * session + bit}]$_DFF_P_"
        if name not in cells:
            fail(f"no register {name}")
        ends.append(cells[name][1]["D"])
    order = []
    inputs = set()
    seen = set()

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        if net not in nets or net not in driver or driver[net][0] not in gates:
            if not re.fullmatch(r"vd_\w+(\[\d+\])?", net):
                inputs.add(net)
            return
        name = driver[net][0]
        for pin, source in cells[name][1].items():
            if pin not in OUTPUTS:
                visit(source)
        order.append(name)

    for net in ends:
        visit(net)
    return ends, order, sorted(inputs)


def evaluate(order, cells, functions, values, width, forced=None):
    mask = (1 << width) - 1
    for name in order:
        cell, pins = cells[name]
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                continue
            if forced and net in forced:
                values[net] = mask if forced[net] else 0
                continue
            code = functions.get((base(cell), pin))
            if code is None:
                fail(f"no function for {cell} pin {pin}")
            inputs = {}
            for other, source in pins.items():
                if other in OUTPUTS:
                    continue
                if source not in values:
                    fail(f"{name}.{other} reads {source}, which is neither a verdict input nor a region input")
                inputs[other] = values[source]
            values[net] = eval(code, {}, inputs) & mask
    return values


def spread(vector, free):
    """A vector over the eight verdict combinations repeated for every value of the free inputs."""
    result = 0
    for copy in range(1 << free):
        result |= vector << (copy * COMBINATIONS)
    return result


def holds(session, ends, order, inputs, fixed, cells, functions):
    """True when the fixed inputs give the wanted state for every verdict and every value of the rest."""
    free = [net for net in inputs if net not in fixed]
    width = COMBINATIONS << len(free)
    valid, kill, mask = 0xF0, 0xCC, 0xAA
    hit = valid & mask
    wanted = [(hit & ~kill | ~hit) & ALL, hit & ~kill & ALL, (~hit | kill) & ALL]
    values = {"vd_valid": spread(valid, len(free)), "vd_kill": spread(kill, len(free)),
              f"vd_mask[{session}]": spread(mask, len(free))}
    for net, value in fixed.items():
        values[net] = (1 << width) - 1 if value else 0
    for index, net in enumerate(free):
        vector = 0
        for copy in range(1 << len(free)):
            if (copy >> index) & 1:
                vector |= ALL << (copy * COMBINATIONS)
        values[net] = vector
    values = evaluate(order, cells, functions, values, width)
    return all(values[end] == spread(want, len(free)) for end, want in zip(ends, wanted))


def cone(ends, driver, cells):
    gates = set()
    seen = set()
    pending = list(ends)
    while pending:
        net = pending.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name = driver[net][0]
        if is_register(cells[name][0]):
            continue
        gates.add(name)
        pending.extend(net for pin, net in cells[name][1].items() if pin not in OUTPUTS)
    return gates


def timer_holds(session, driver, cells, loads, functions):
    """Inputs of the gates that only the session's timer uses, held so that every timer bit loads 0."""
    timers = {f"u_sb.timer_q[{16 * session + bit}]$_DFF_P_" for bit in range(16)}
    ends = [cells[name][1]["D"] for name in sorted(timers)]
    own = {name for name in cone(ends, driver, cells) if fanout_registers(name, cells, loads) <= timers}
    inputs = set()
    order = []
    done = set()

    def visit(net):
        if net not in driver or driver[net][0] not in own:
            inputs.add(net)
            return
        name = driver[net][0]
        if name in done:
            return
        done.add(name)
        for pin, source in cells[name][1].items():
            if pin not in OUTPUTS:
                visit(source)
        order.append(name)

    for net in ends:
        visit(net)
    inputs = sorted(inputs)
    internal = [net for name in order for pin, net in cells[name][1].items() if pin in OUTPUTS]
    candidates = [net for net in inputs if not (net in driver and "timer_q" in driver[net][0])] + internal

    # Holds nearest the registers first, so that the kill joins the timer's logic late. A net inside the
    # region is held at all its loads.
    stages = {net: 0 for net in ends}
    for name in reversed(order):
        cell, pins = cells[name]
        depth = min(stages.get(net, len(order)) for pin, net in pins.items() if pin in OUTPUTS) + 1
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                stages[net] = min(stages.get(net, len(order)), depth)
    candidates.sort(key=lambda net: (stages.get(net, len(order)), net))
    width = 4096
    patterns = random.Random(session)
    base = {net: patterns.getrandbits(width) for net in inputs}
    for size in range(1, 3):
        for subset in itertools.combinations(candidates, size):
            for bits in range(1 << size):
                fixed = {net: (bits >> index) & 1 for index, net in enumerate(subset)}
                values = dict(base)
                for net, value in fixed.items():
                    if net in base:
                        values[net] = (1 << width) - 1 if value else 0
                values = evaluate(order, cells, functions, values, width, fixed)
                if all(values[end] == 0 for end in ends):
                    return order + sorted(timers), fixed
    fail(f"no hold of up to two nets clears the timer of session {session}")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    driver, cells = read_netlist(sys.argv[1])
    functions = read_functions(sys.argv[2])
    loads = load_map(cells)
    nets, gates = verdict_nets(cells, loads)
    lines = []
    for session in range(SESSIONS):
        ends, order, inputs = region(session, driver, cells, nets, gates)
        if len(inputs) > 20:
            fail(f"session {session} has {len(inputs)} region inputs, too many to search")
        found = None
        for bits in range(1 << len(inputs)):
            fixed = {net: (bits >> index) & 1 for index, net in enumerate(inputs)}
            if holds(session, ends, order, inputs, fixed, cells, functions):
                found = fixed
                break
        if found is None:
            fail(f"no constant inputs give session {session} its kill")
        for net in list(found):
            trial = {other: value for other, value in found.items() if other != net}
            if holds(session, ends, order, inputs, trial, cells, functions):
                found = trial
        own = {f"u_sb.state_q[{3 * session + bit}]$_DFF_P_" for bit in range(3)}
        for name in order:
            cell, pins = cells[name]
            held = [(pin, net) for pin, net in pins.items() if pin not in OUTPUTS and net in found]
            if not held:
                continue
            reached = fanout_registers(name, cells, loads)
            if not reached <= own:
                fail(f"{name} of session {session} also reaches {sorted(reached - own)[0]}")
            for pin, net in held:
                lines.append(f"{session} {name} {pin} {net} {found[net]}")
        timer_order, timer_fixed = timer_holds(session, driver, cells, loads, functions)
        for name in timer_order:
            pins = cells[name][1]
            for pin, net in pins.items():
                if pin not in OUTPUTS and net in timer_fixed:
                    lines.append(f"{session} {name} {pin} {net} {timer_fixed[net]}")
        print(f"session {session}: {len(order)} gates, {len(inputs)} inputs, {len(found)} held; "
              f"timer {len(timer_order) - 16} gates, {len(timer_fixed)} held")
    with open(sys.argv[3], "w") as out:
        out.write("\n".join(lines) + "\n")


main()
