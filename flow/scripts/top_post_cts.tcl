# SRAM CLOCK PINS ON THE REGISTER TREE
# The SRAMs of a facing pair share a clock buffer between their clock pins. It is fed from the
# nearest clk tree net that arrives early enough, and delay buffers are added in front of it
# until the pair is clocked with the mean of the top's registers at the slow corner.
set block [ord::get_db_block]

proc tree_cell {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Follows a net up through buffers and inverters to the clk port; returns the count of
# inverters on the way, or -1 where a gate or another port lies in between.
proc inversions_to_clk {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] eq "clk" ? $inversions : -1}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![tree_cell [$driver getInst]]} { return -1 }
    set inst [$driver getInst]
    if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} { incr inversions }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return -1 }
  }
  return -1
}

# Late arrival of the rising clk edge at the slow corner
proc late_arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin_name]}
  if {[regexp {\(clk \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} { return $late }
  return 1e9
}

# The constraints are read on the built tree first, for the mean arrival of the registers.
set ::clock_tree_built 1
source $::env(PACER_SDC)
estimate_parasitics -placement
set target [mean_clock_arrival clk slow]
set tolerance 10.0

# Tree nets that could feed a pair, with their driver's place and arrival
set taps {}
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || ![tree_cell [$driver getInst]]} { continue }
  if {[inversions_to_clk $net] != 0} { continue }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  set arrival [late_arrival "[$inst getName]/[[$driver getMTerm] getName]"]
  lappend taps [list $net $x $y $arrival]
}

# Facing pairs, west to east
set rams {}
foreach entry $::ram_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  set box [[$inst findITerm clk] getBBox]
  lappend rams [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set rams [lsort -integer -index 0 $rams]

set pair_index 0
foreach {first second} $rams {
  set x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
  set y [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
  set best ""
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    if {$arrival > $target - 4 * $tolerance} { continue }
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set pins {}
  foreach ram [list $first $second] {
    set inst [lindex $ram 2]
    [$inst findITerm clk] connect $best
    lappend pins "[$inst getName]/clk"
  }
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 2000}]]]
  set load_pins [get_pins $pins]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $load_pins -location $location \
    -buffer_name ram_clock_$pair_index -net_name ram_clock_$pair_index
  estimate_parasitics -placement
  set stages 0
  while {[late_arrival [lindex $pins 0]] < $target - $tolerance && $stages < 24} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_pins [lindex $pins 0]]] \
      -location $location -buffer_name ram_clock_delay_$pair_index -net_name ram_clock_$pair_index
    estimate_parasitics -placement
    incr stages
  }
  puts [format "top_post_cts: pair %d on %s (%.1f um), %d delay stages, clock at %.1f for a mean of %.1f" \
    $pair_index [$best getName] [ord::dbu_to_microns $best_distance] $stages [late_arrival [lindex $pins 0]] $target]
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
