"""Deliberate test bug: one more register stage between lane 3's tx_data and the top's pins,
in the routed top netlist."""

import re
import sys

NETLIST = "build/top/final.v"
LANE = "u_lane3"

with open(NETLIST) as reader:
    text = reader.read()
start = text.find(" pgen_lane %s (" % LANE)
if start < 0:
    sys.exit("no %s in %s" % (LANE, NETLIST))
end = text.index(";", start)
instance = text[start:end]
data = re.search(r"\.tx_data\(\{([^}]*)\}\)", instance)
clock = re.search(r"\.clk_core\(([^()]+)\)", instance)
if not data or not clock:
    sys.exit("no tx_data or clk_core connection on %s" % LANE)
nets = [net.strip() for net in data.group(1).split(",")]

# Lane outputs go to new nets, and a flop and an inverter a bit drive the old ones
fed = ",\n    ".join("%s_extra" % net for net in nets)
instance = instance[:data.start(1)] + fed + instance[data.end(1):]
wires = "".join(" wire %s_extra;\n wire %s_extra_qn;\n" % (net, net) for net in nets)
cells = "".join(
    " DFFHQNx2_ASAP7_75t_R extra_stage_%d (.CLK(%s),\n    .D(%s_extra),\n    .QN(%s_extra_qn));\n"
    " INVx2_ASAP7_75t_R extra_stage_inv_%d (.A(%s_extra_qn),\n    .Y(%s));\n"
    % (bit, clock.group(1).strip(), net, net, bit, net, net) for bit, net in enumerate(nets))
tail = text.index("endmodule", end)
text = text[:start] + wires + instance + text[end:tail] + cells + text[tail:]
with open(NETLIST, "w") as writer:
    writer.write(text)
print("%d bits of %s tx_data pass one more register stage on %s" % (len(nets), LANE, clock.group(1).strip()))
