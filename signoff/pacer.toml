include = ["signoff/pacer.limits.toml", "signoff/pacer_top.toml"]
design = "design.json"

# RELEASE 1.0 SLICE
[vars]
slice_views = "build/pacer_slice"
slice_signoff = "build/signoff/pacer_slice"

[files]
synth = "build/pacer_top/synth.v"
def = "build/pacer_top/final.def"
gds = "build/pacer_top/final.gds"
