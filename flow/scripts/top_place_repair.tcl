# TIMING REPAIR AFTER PLACEMENT
# The flow leaves setup repair until after the clock tree. The top repairs once here as well,
# so that the placed design is judged with its cells sized and its long wires rebuffered.
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
# The net from each input port to its buffer is held, so that no later repair removes the
# buffer. The repair after global routing once removed the one behind cmd_valid, which then met
# logic directly.
foreach port [all_inputs -no_clocks] {
  set net [get_nets -of_objects $port]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} { continue }
  set buffered 1
  foreach load $loads {
    if {![string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} { set buffered 0 }
  }
  if {$buffered} { set_dont_touch $net }
}
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
