include = ["signoff/pacer_slice.limits.toml", "signoff/pacer_slice_settings.toml"]

# RELEASE 1.2 LAYOUT
# Release 1.0's synthesized netlist, since the spares change no function.
[files]
synth = "build/pacer_slice/synth.v"
def = "build/pacer_slice_eco2/final.def"
gds = "build/pacer_slice_eco2/final.gds"

# RELEASE 1.0 SLICE
[frozen]
start = "build/pacer_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare cells are new cells without function, inputs tied and outputs open; the check counts a spare flop as a clock sink and a logic end point whatever drives its pins"
