[files]
synth = "build/lane/synth/pgen_lane.v"
def = "build/lane/6_final.def"
gds = "build/lane/6_final.gds"
