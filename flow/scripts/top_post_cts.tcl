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
set ram_pairs {}
set ram_locations {}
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
  lappend ram_pairs $pins
  lappend ram_locations $location
  incr pair_index
}

# SLICE CLOCKS AGAINST THEIR PARTNERS
# The tree builder aims each slice clock pin at the midpoint of the view's shortest and longest
# clock tree paths, while nearly all of a slice's registers sit near the longest, so the slices
# came 15 to 35 ps after the top registers that they exchange data with. Each branch to the top's
# registers that hangs on the slices' clock paths gets delay cells, each sized to
# bring the slices' offsets closest to zero, and a slice that is then still early gets a sized
# delay cell on its own pin. The SRAM taps are already in place, since their buffers load the
# slices' clock nets.
source [file join [file dirname [info script]] top_slice_clock.tcl]
set slices [get_cells -filter "ref_name == pacer_slice" *]
set slice_lib $::env(SLICE_SLOW_LIB)
set delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set skew_tolerance 6.0
set partners [dict create]
foreach slice $slices {
  dict set partners [get_full_name $slice] [slice_partner_clock_pins $slice]
}

proc slice_offsets {slices partners lib_file} {
  set offsets {}
  foreach slice $slices {
    lappend offsets [lindex [slice_clock_offset $slice [dict get $partners [get_full_name $slice]] $lib_file slow] 0]
  }
  return $offsets
}

proc largest_offset {offsets} {
  set largest 0.0
  foreach offset $offsets { set largest [expr {max($largest, abs($offset))}] }
  return $largest
}

# Each cell in turn on the new buffers, keeping the one that leaves the smallest cost
proc size_delay_cell {buffers cells cost_script} {
  set best ""
  foreach cell $cells {
    foreach buffer $buffers { replace_cell $buffer $cell }
    estimate_parasitics -placement
    set cost [uplevel 1 $cost_script]
    if {$best eq "" || $cost < $best_cost} {
      set best $cell
      set best_cost $cost
    }
  }
  foreach buffer $buffers { replace_cell $buffer $best }
  estimate_parasitics -placement
  return [list $best $best_cost]
}

proc clock_driver_input {net} {
  set driver [get_pins -of_objects $net -filter "direction == output" -quiet]
  if {$driver eq ""} { return "" }
  return [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] 0]
}

# Clock nets from each slice pin up to the port
set paths [dict create]
foreach slice $slices {
  set nets {}
  set pin [get_pins [get_full_name $slice]/clk]
  while {$pin ne ""} {
    set net [get_nets -of_objects $pin]
    lappend nets [get_full_name $net]
    set pin [clock_driver_input $net]
  }
  dict set paths [get_full_name $slice] $nets
}
set slice_nets [lsort -unique [concat {*}[dict values $paths]]]

# Loads on the slices' clock paths that lead to the top's registers
proc leads_to_registers {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "pacer_slice" || [string match fakeram* $master]} { return 0 }
  if {![regexp {^(BUF|INV|HB)} $master]} { return 1 }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[leads_to_registers $load]} { return 1 }
  }
  return 0
}

set branch_loads {}
foreach net $slice_nets {
  foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    if {![regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $load] ref_name]]} { continue }
    set output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output" -quiet]
    if {$output ne "" && [lsearch -exact $slice_nets [get_full_name [get_nets -of_objects $output]]] >= 0} { continue }
    if {[leads_to_registers $load]} { lappend branch_loads $load }
  }
}
if {[llength $branch_loads] == 0} {
  dict for {name nets} $paths { puts "top_post_cts: $name clock nets [join $nets {, }]" }
  error "top_post_cts.tcl: no register branch hangs on the slices' clock paths"
}

proc load_location {load} {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set offsets [slice_offsets $slices $partners $slice_lib]
puts "top_post_cts: slice offsets [join [lmap offset $offsets {format %+.1f $offset}]] before the branch delay"
set stages 0
while {[tcl::mathfunc::max {*}$offsets] > $skew_tolerance && $stages < 4} {
  set buffers {}
  foreach load $branch_loads {
    if {$stages == 0} {
      lappend buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $load -location [load_location $load] \
        -buffer_name register_branch_delay -net_name register_branch]
    } else {
      lappend buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $load] \
        -location [load_location $load] -buffer_name register_branch_delay -net_name register_branch]
    }
  }
  set choice [size_delay_cell $buffers $delay_cells {largest_offset [slice_offsets $slices $partners $slice_lib]}]
  incr stages
  set offsets [slice_offsets $slices $partners $slice_lib]
  puts "top_post_cts: branch stage $stages [lindex $choice 0], offsets [join [lmap offset $offsets {format %+.1f $offset}]]"
}
puts "top_post_cts: [llength $branch_loads] register branches on the slices' clock paths, $stages delay stages"

# A delay cell at an early slice's pin stays only where it brings the slice closer to zero.
foreach slice $slices {
  set name [get_full_name $slice]
  set pin [get_pins $name/clk]
  set before [lindex [slice_clock_offset $slice [dict get $partners $name] $slice_lib slow] 0]
  if {$before < -$skew_tolerance} {
    set box [[[sta::sta_to_db_inst $slice] findITerm clk] getBBox]
    set pin_location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {[$box yMin] - 3000}]]]
    set net_name "[string map {[ _ ] _ . _} $name]_clock"
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pin -location $pin_location \
      -buffer_name ${net_name}_delay -net_name $net_name]
    set choice [size_delay_cell $buffer $delay_cells \
      {expr {abs([lindex [slice_clock_offset $slice [dict get $partners $name] $slice_lib slow] 0])}}]
    if {[lindex $choice 1] >= abs($before)} {
      remove_buffers $buffer
      estimate_parasitics -placement
    }
  }
  lassign [slice_clock_offset $slice [dict get $partners $name] $slice_lib slow] offset at insertion mean count
  puts [format "top_post_cts: %s clock pin %.1f + view %.1f against %d partners at %.1f (%+.1f)" \
    $name $at $insertion $count $mean $offset]
}

# SRAM PAIRS AGAIN
# The branch delay moved the registers' mean, so each pair gets delay stages again to meet it.
set target [mean_clock_arrival clk slow]
set pair_index 0
foreach pins $ram_pairs {
  set stages 0
  while {[late_arrival [lindex $pins 0]] < $target - $tolerance && $stages < 8} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_pins [lindex $pins 0]]] \
      -location [lindex $ram_locations $pair_index] -buffer_name ram_clock_delay_$pair_index -net_name ram_clock_$pair_index
    estimate_parasitics -placement
    incr stages
  }
  puts [format "top_post_cts: pair %d %d more delay stages, clock at %.1f for a mean of %.1f" \
    $pair_index $stages [late_arrival [lindex $pins 0]] $target]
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
