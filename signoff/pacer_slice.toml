include = ["signoff/pacer_slice.limits.toml", "signoff/pacer_slice_settings.toml"]

# RELEASE 1.0 LAYOUT
[files]
synth = "build/pacer_slice/synth.v"
def = "build/pacer_slice/final.def"
gds = "build/pacer_slice/final.gds"
