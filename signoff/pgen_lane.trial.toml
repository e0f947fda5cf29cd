# A trial ECO on the signed-off layout: spares rewired on metal, base layers as they were
[files]
synth = "build/lane/synth/pgen_lane.v"
def = "build/eco/lane/trial/6_final.def"
gds = "build/eco/lane/trial/6_final.gds"

[frozen]
start = "build/lane/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO keeps every cell, pin and the outline of the signed-off layout"
