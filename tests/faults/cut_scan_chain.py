"""Deliberate test bug: cuts a scan chain of the routed lane by tying one scan flop's SI low."""

import re
import sys

NETLIST = "build/lane/6_final.v"
SCAN_INPUT = re.compile(r"(SDFH\w+\s+(\S+)\s*\((?:[^;]*?))\.SI\(([^()]+)\)", re.S)

with open(NETLIST) as reader:
    text = reader.read()
flops = list(SCAN_INPUT.finditer(text))
if not flops:
    sys.exit("no scan flop with an SI net in %s" % NETLIST)

# A flop from the middle of the netlist, so that the cut falls inside a chain
flop = flops[len(flops) // 2]
text = text[:flop.start(3)] + "1'b0" + text[flop.end(3):]
with open(NETLIST, "w") as writer:
    writer.write(text)
print("scan chain cut at %s: SI was %s, now 1'b0" % (flop.group(2), flop.group(3)))
