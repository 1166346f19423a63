include = ["signoff/pacer.limits.toml", "signoff/pacer_top.toml"]
design = "design.json"

[files]
synth = "build/pacer_top/synth.v"
def = "build/pacer_top/final.def"
gds = "build/pacer_top/final.gds"
