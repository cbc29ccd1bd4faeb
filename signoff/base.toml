design = "design.json"

[files]
synth = "build/synth/pchd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
