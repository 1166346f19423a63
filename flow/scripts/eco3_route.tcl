source [file join [file dirname [info script]] eco_load.tcl]

set changed [read_names $results/eco3_1_nets.txt]
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} { error "eco3_route.tcl: no net $name" }
}

proc pin_count {net} { expr {[llength [$net getITerms]] + [llength [$net getBTerms]]} }

# Every signal net's wire as a list of its shapes, to tell which other nets the router moved
proc wiring {block} {
  set shapes [dict create]
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set boxes {}
    $walk begin $wire
    while {[$walk next $shape]} {
      set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
      lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    dict set shapes [$net getName] [lsort $boxes]
  }
  return $shapes
}

set wires_before [wiring $block]
set cells_before [llength [$block getInsts]]

# GLOBAL ROUTE OF THE CHANGED NETS
global_route -start_incremental
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set routable [lmap name $changed {
  if {[pin_count [$block findNet $name]] < 2} { continue }
  set name
}]
set guided 0
foreach name $routable {
  if {[llength [[$block findNet $name] getGuides]] > 0} { incr guided }
}
puts "eco3_route: [llength $changed] changed nets, [llength $routable] with two pins or more, $guided with guides"
if {$guided != [llength $routable]} { error "eco3_route.tcl: [expr {[llength $routable] - $guided}] changed nets have no guides" }

# DETAILED ROUTE
# New vias from M1 stay inside the pins where they can, so that M1 keeps its drawn shapes. A
# route that stops on a pin without an access point (DRT-1231) on a net that the patch did not
# change takes that net's wires off too and runs again, as release 1.2's route steps do.
set ::extra_nets {}
proc route_changes {block results} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    file delete -force $results/eco3_route_drc.rpt
    if {![catch {detailed_route -output_drc $results/eco3_route_drc.rpt -droute_end_iter 64 -verbose 1 \
      -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1} message]} {
      return
    }
    puts "eco3_route: detailed route stopped: $message"
    set nets {}
    foreach word [regexp -all -inline {[^\s'"()]+} $message] {
      set parts [split $word /]
      if {[llength $parts] < 2} { continue }
      set inst [$block findInst [join [lrange $parts 0 end-1] /]]
      if {$inst eq "NULL"} { continue }
      set iterm [$inst findITerm [lindex $parts end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    if {[llength $nets] == 0} { error "eco3_route.tcl: detailed route failed: $message" }
    global_route -start_incremental
    foreach name [lsort -unique $nets] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      lappend ::extra_nets $name
    }
    global_route -end_incremental
    puts "eco3_route: wires of [join [lsort -unique $nets] {, }] taken off for another route"
  }
  error "eco3_route.tcl: detailed route failed three times"
}

route_changes $block $results

# ANTENNAS
# No diode may be added, so a net that breaks the rules is routed again with its global route
# on M4 and up, where its long runs then lie, and its pins still reached from below. Two rounds
# at most.
proc antenna_nets {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {line name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $text] { lappend nets $name }
  lsort -unique $nets
}

set antennas [check_antennas -report_file $results/eco3_antennas.log]
puts "eco3_route: antenna violations $antennas after the route"
set rounds 0
while {$antennas > 0 && $rounds < 2} {
  incr rounds
  set nets [antenna_nets $results/eco3_antennas.log]
  if {[llength $nets] == 0} { error "eco3_route.tcl: $antennas antenna violations, but no net read from eco3_antennas.log" }
  set_routing_layers -signal M4-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco3_route.tcl: antenna report names no net of the design ($name)" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend ::extra_nets $name
  }
  global_route -end_incremental
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  route_changes $block $results
  set antennas [check_antennas -report_file $results/eco3_antennas.log]
  puts "eco3_route: antenna round $rounds on M4 and up for [join $nets {, }], $antennas violations left"
}

# CHECKS
# The router adds no cell, its last report holds no marker, no antenna violation is left and
# every net with two pins or more has a wire.
set router_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco3_route: router added $router_cells cells"
if {$router_cells != 0} { error "eco3_route.tcl: the router added $router_cells cells" }

if {![file exists $results/eco3_route_drc.rpt]} { error "eco3_route.tcl: the router wrote no violation report" }
set handle [open $results/eco3_route_drc.rpt]
set report [read $handle]
close $handle
set markers [regexp -all -line {^\s*violation type:} $report]
puts "eco3_route: router violations $markers"
if {$markers > 0 || [string trim $report] ne ""} {
  error "eco3_route.tcl: the router left violations ($markers markers in eco3_route_drc.rpt)"
}
puts "eco3_route: antenna violations $antennas after $rounds layer rounds"
if {$antennas > 0} { error "eco3_route.tcl: $antennas antenna violations left" }

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [pin_count $net] < 2} { continue }
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted] > 0} { error "eco3_route.tcl: [llength $unrouted] nets have no wire: [lrange $unrouted 0 9]" }

# NETS THE ROUTER MOVED
# Nets outside the change whose wires the router moved to make way
set wires_after [wiring $block]
set moved {}
dict for {name boxes} $wires_before {
  if {$name in $changed} { continue }
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $boxes} { lappend moved $name }
}
set handle [open $results/eco3_2_rerouted.txt w]
puts $handle [join [lsort -unique [concat $changed $moved]] "\n"]
close $handle
puts "eco3_route: [llength $routable] changed nets routed, [llength $moved] other nets moved\
  ([llength [lsort -unique $::extra_nets]] taken off on purpose)"

write_db $results/eco3_2_routed.odb
