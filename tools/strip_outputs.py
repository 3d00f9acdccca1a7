"""Copy a flat netlist with some output ports turned into inner wires, for the equivalence check."""
import re
import sys

netlist, ports = sys.argv[1], sys.argv[2:]
text = open(netlist).read()
head, body = text.split(");", 1)
for port in ports:
    head, count = re.subn(r",\s*\b%s\b(?=[,\s]|$)" % re.escape(port), "", head)
    if not count:
        head, count = re.subn(r"\b%s\b\s*,\s*" % re.escape(port), "", head)
    body, declared = re.subn(r"^(\s*)output(\s+(\[[^]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                             count=1, flags=re.M)
    if not count or not declared:
        sys.exit(f"strip_outputs: no output port {port} in {netlist}")
sys.stdout.write(head + ");" + body)
