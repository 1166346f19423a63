include = ["signoff/pacer.limits.toml", "signoff/pacer_top.toml"]
design = "build/pacer_eco5/src/design.json"

# RELEASE 1.2 SLICE
[vars]
slice_views = "build/pacer_slice_eco2"
slice_signoff = "build/signoff/pacer_slice_eco2"

# RELEASE 1.5 LAYOUT
# The handshake's reset mend is mapped onto release 1.4's free spares in metal and vias alone.
[files]
synth = "build/pacer_eco5/synth.v"
def = "build/pacer_eco5/final.def"
gds = "build/pacer_eco5/final.gds"

# RELEASE 1.4 LAYOUT
# Every base layer, cell and place stays as release 1.4 drew it, and so do the layers that the
# change may not touch: V0 and M1 with the cells, V7 to M9 with the supply straps.
[frozen]
start = "build/pacer_eco4/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V0", "M1", "V7", "M8", "V8", "M9"]
# Written by scripts/eco3_frozen.py from the map step's list (build/pacer_eco5/flow/results/asap7/pacer/eco5/eco3_1_changes.txt).
except = [
]
reason = "the used spare flops and clock buffers join the clock tree as new sinks and buffers, and a release flop listed here takes its clock from another net; spares used as logic change no kept item and are not listed"

# AGING ROUND
[[goal]]
figure = "bench_cycles_per_departure_aging"
max = 5.0

# DEPARTURES AFTER A LONG HOLD
[[goal]]
figure = "bench_cycles_per_departure_late"
max = 5.0

[[goal]]
figure = "bench_longest_departure_gap_late"
max = 11
