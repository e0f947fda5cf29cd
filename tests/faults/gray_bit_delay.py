"""Deliberate test bug: loads bit 2 of the elastic buffer's Gray write pointer with extra wire
capacitance in the lane's parasitics, which delays that bit in every lane copy."""

import re
import sys

NETLIST = "build/lane/6_final.v"
SPEF = "build/lane/6_final.spef"
STAGE = r"\u_eb.g_wr_sync[2].u_sync.stage[0]"
EXTRA_PF = 0.03

with open(NETLIST) as reader:
    text = reader.read()
start = text.find(STAGE)
if start < 0:
    sys.exit("no %s in %s" % (STAGE, NETLIST))
match = re.search(r"\.D\(([^()]+)\)", text[start:text.index(";", start)])
if not match:
    sys.exit("no D net on %s" % STAGE)
net = match.group(1).strip()

with open(SPEF) as reader:
    lines = reader.read().split("\n")
index = next((line.split()[0] for line in lines if line.endswith(" " + net) and re.match(r"^\*\d+ ", line)), None)
if index is None:
    sys.exit("net %s not in the name map of %s" % (net, SPEF))

# Total of the net and its first capacitance entry
header = next((number for number, line in enumerate(lines) if line.startswith("*D_NET %s " % index)), None)
if header is None:
    sys.exit("no *D_NET %s in %s" % (index, SPEF))
words = lines[header].split()
lines[header] = "*D_NET %s %g" % (index, float(words[2]) + EXTRA_PF)
entry = lines.index("*CAP", header) + 1
words = lines[entry].split()
lines[entry] = " ".join(words[:-1] + ["%g" % (float(words[-1]) + EXTRA_PF)])
with open(SPEF, "w") as writer:
    writer.write("\n".join(lines))
print("%s (%s, D of %s): %g pF more at %s" % (net, index, STAGE, EXTRA_PF, words[1]))
