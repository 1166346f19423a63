# SRAM CLOCK PINS ON THE REGISTER TREE
# The SRAMs of a facing pair share a clock branch. It taps the clock net of the nearest slice,
# which arrives early by the slice's own insertion delay, with a strong buffer beside the slice
# pin, and delay buffers between the pair's pins are added until the pair is clocked with the
# mean of the top's registers at the slow corner. The branch's delay is then in cells rather than
# in a long wire, whose estimate before routing is poor.
set block [ord::get_db_block]

# The constraints are read on the built tree first, for the mean arrival of the registers.
set ::clock_tree_built 1
source $::env(PACER_SDC)
estimate_parasitics -placement
set target [mean_clock_arrival clk slow]
set tolerance 10.0

# Late arrival of the rising clk edge at the slow corner
proc late_arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin_name]}
  if {[regexp {\(clk \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} { return $late }
  return 1e9
}

proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set slice_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pacer_slice"} { lappend slice_clocks [$inst findITerm clk] }
}

# Facing pairs, west to east
set rams {}
foreach entry $::ram_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  lappend rams [list {*}[centre [$inst findITerm clk]] $inst]
}
set rams [lsort -integer -index 0 $rams]

set pair_index 0
foreach {first second} $rams {
  set x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
  set y [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
  set tap ""
  foreach iterm $slice_clocks {
    lassign [centre $iterm] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$tap eq "" || $distance < $tap_distance} {
      set tap $iterm
      set tap_distance $distance
      set tap_location [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns [expr {$tap_y - 3000}]]]
    }
  }
  set tap_name "[[$tap getInst] getName]/clk"
  if {[late_arrival $tap_name] > $target - 4 * $tolerance} {
    error "top_post_cts.tcl: $tap_name is clocked too late to feed SRAM pair $pair_index"
  }

  set pins {}
  foreach ram [list $first $second] {
    set inst [lindex $ram 2]
    [$inst findITerm clk] connect [$tap getNet]
    lappend pins "[$inst getName]/clk"
  }
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 2000}]]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $pins] -location $tap_location \
    -buffer_name ram_clock_$pair_index -net_name ram_clock_$pair_index
  set stages 0
  while {($stages == 0 || [late_arrival [lindex $pins 0]] < $target - $tolerance) && $stages < 24} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_pins [lindex $pins 0]]] \
      -location $location -buffer_name ram_clock_delay_$pair_index -net_name ram_clock_$pair_index
    estimate_parasitics -placement
    incr stages
  }
  puts [format "top_post_cts: pair %d on %s, %d delay stages, clock at %.1f for a mean of %.1f" \
    $pair_index $tap_name $stages [late_arrival [lindex $pins 0]] $target]
  incr pair_index
}

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean arrival of the built tree, so the constraints are read
# again before timing repair.
set ::clock_tree_built 1
source $::env(PACER_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
