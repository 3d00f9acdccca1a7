#!/usr/bin/env python3
"""Copy a stitched netlist with two chains broken: chain 4 loses the scan input of its first flop, and chain 9
skips its first flop, so it is one flop shorter than the chain report says."""
import re
import sys

CUT_CHAIN = 4
SHORT_CHAIN = 9

netlist_path, report_path, out_path = sys.argv[1:4]
netlist = open(netlist_path).read()

first_flop = {}
for line in open(report_path):
    fields = line.split()
    first_flop[int(fields[1])] = fields[4]


def instance(name):
    escaped = "\\" + name + " "
    start = netlist.find(" " + escaped + " (")
    if start < 0:
        sys.exit(f"no instance {name} in {netlist_path}")
    end = netlist.index(";", start)
    return start, end


def pin_net(name, pin):
    start, end = instance(name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", netlist[start:end])
    if not match:
        sys.exit(f"{name} has no {pin} connection")
    return match.group(1)


def connect(name, pin, net):
    global netlist
    start, end = instance(name)
    body = re.sub(r"\." + pin + r"\([^()]*\)", "." + pin + "(" + net + ")", netlist[start:end])
    netlist = netlist[:start] + body + netlist[end:]


# cut
connect(first_flop[CUT_CHAIN], "SI", "")

# bypass: the flop that follows the first one takes the chain's input
first = first_flop[SHORT_CHAIN]
chain_in = pin_net(first, "SI")
first_out = re.escape(pin_net(first, "QN"))
follower = re.search(r"\n\s*\S+\s+\\(\S+) \s*\((?:[^;]*?)\.SI\(" + first_out + r"\)", netlist)
if not follower:
    sys.exit(f"no flop follows {first}")
connect(follower.group(1), "SI", chain_in)

open(out_path, "w").write(netlist)
print(f"chain {CUT_CHAIN}: SI of {first_flop[CUT_CHAIN]} cut")
print(f"chain {SHORT_CHAIN}: {first} bypassed, {follower.group(1)} now takes {chain_in}")
