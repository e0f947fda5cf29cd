# A trial ECO on the signed-off layout: spares rewired on metal, base layers as they were
[files]
synth = "build/top/synth/pgen_top.v"
def = "build/eco/top/trial/final.def"
gds = "build/eco/top/trial/final.gds"

[frozen]
start = "build/top/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO keeps every cell, pin and the outline of the signed-off layout"
