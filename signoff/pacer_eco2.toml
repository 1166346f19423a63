include = ["signoff/pacer.limits.toml", "signoff/pacer_top.toml", "signoff/pacer_eco2_frozen.toml"]
design = "build/pacer_eco1/src/design.json"

# RELEASE 1.2 SLICE
[vars]
slice_views = "build/pacer_slice_eco2"
slice_signoff = "build/signoff/pacer_slice_eco2"

# RELEASE 1.2 LAYOUT
# Release 1.1's resynthesized patched netlist, since the spares and the clock fix change no function.
[files]
synth = "build/pacer_eco1/synth.v"
def = "build/pacer_eco2/final.def"
gds = "build/pacer_eco2/final.gds"

# RELEASE 1.1 LAYOUT
[frozen]
start = "build/pacer_eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# AGING ROUND
[[goal]]
figure = "bench_cycles_per_departure_aging"
max = 5.0
