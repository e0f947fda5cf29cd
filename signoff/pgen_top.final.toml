[files]
synth = "build/top/synth/pgen_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"
