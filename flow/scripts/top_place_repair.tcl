# TIMING REPAIR AFTER PLACEMENT
# The flow leaves setup repair until after the clock tree. The top repairs once here as well,
# so that the placed design is judged with its cells sized and its long wires rebuffered.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
