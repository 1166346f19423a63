include = ["signoff/pacer.limits.toml", "signoff/pacer_top.toml", "signoff/pacer_eco1_frozen.toml"]
design = "build/pacer_eco1/src/design.json"

# RELEASE 1.0 SLICE
[vars]
slice_views = "build/pacer_slice"
slice_signoff = "build/signoff/pacer_slice"

# The resynthesized patched RTL, and the layout of the ECO on release 1.0's routed top.
[files]
synth = "build/pacer_eco1/synth.v"
def = "build/pacer_eco1/final.def"
gds = "build/pacer_eco1/final.gds"

# RELEASE 1.0 LAYOUT
[frozen]
start = "build/pacer_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# AGING ROUND
[[goal]]
figure = "bench_cycles_per_departure_aging"
max = 5.0
