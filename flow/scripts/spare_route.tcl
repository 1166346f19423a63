set platform $::env(PLATFORM_DIR)
set results $::env(SPARE_RESULTS)

# LIBRARIES
# Both corners, read as the flow's own stages read them
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}

# DESIGN
read_db $::env(SPARE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
source $platform/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

proc read_names {file} {
  set handle [open $file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

set base [dict create]
foreach name [read_names $results/spare_base_cells.txt] { dict set base $name 1 }
set new_nets [read_names $results/spare_nets.txt]
foreach name $new_nets {
  if {[$block findNet $name] eq "NULL"} { error "spare_route.tcl: no net $name" }
}

# Every signal net's wire as a list of its shapes, to tell which release nets the router touched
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
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    dict set shapes [$net getName] [lsort $boxes]
  }
  return $shapes
}

# Release cells are LOCKED while diodes are legalised, then PLACED again.
proc hold_base_cells {block base} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

set wires_before [wiring $block]
set cells_before [llength [$block getInsts]]

# GLOBAL ROUTE OF THE NEW NETS
global_route -start_incremental
global_route -end_incremental
set guided 0
foreach name $new_nets {
  if {[llength [[$block findNet $name] getGuides]] > 0} { incr guided }
}
puts "eco_route: [llength $new_nets] new nets, $guided with guides"
if {$guided != [llength $new_nets]} { error "spare_route.tcl: [expr {[llength $new_nets] - $guided}] new nets have no guides" }

# DETAILED ROUTE
# A route on a routed block can stop on a pin without an access point (DRT-1231) on a net that
# the change did not touch. That pin's nets then lose their wires too and the route runs again.
proc route_spares {block results} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    file delete -force $results/spare_route_drc.rpt
    if {![catch {detailed_route -output_drc $results/spare_route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
      return
    }
    puts "eco_route: detailed route stopped: $message"
    set nets {}
    foreach word [regexp -all -inline {[^\s'"()]+} $message] {
      set parts [split $word /]
      if {[llength $parts] < 2} { continue }
      set inst [$block findInst [join [lrange $parts 0 end-1] /]]
      if {$inst eq "NULL"} { continue }
      set iterm [$inst findITerm [lindex $parts end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    if {[llength $nets] == 0} { error "spare_route.tcl: detailed route failed: $message" }
    global_route -start_incremental
    foreach name [lsort -unique $nets] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    puts "eco_route: wires of [join [lsort -unique $nets] {, }] taken off for another route"
  }
  error "spare_route.tcl: detailed route failed three times"
}

route_spares $block $results

# The router may cure an antenna with a cell of its own, which would change the release's logic.
set router_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco_route: router added $router_cells cells"
if {$router_cells != 0} { error "spare_route.tcl: the router added $router_cells cells" }

# ANTENNAS
# Diodes go in with the release cells held, and the new nets are routed again, until the check
# passes or five rounds have run.
set rounds 0
while {[check_antennas] && $rounds < 5} {
  incr rounds
  set round_start [llength [$block getInsts]]
  global_route -start_incremental
  set held [hold_base_cells $block $base]
  repair_antennas
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  global_route -end_incremental
  route_spares $block $results
  puts "eco_route: antenna round $rounds added [expr {[llength [$block getInsts]] - $round_start}] cells"
}

# CHECKS
# The router's last report must exist and hold no marker, the antenna check must pass and every
# net with two pins or more must have a wire.
if {![file exists $results/spare_route_drc.rpt]} { error "spare_route.tcl: the router wrote no violation report" }
set handle [open $results/spare_route_drc.rpt]
set report [read $handle]
close $handle
set markers [regexp -all -line {^\s*violation type:} $report]
puts "eco_route: router violations $markers"
if {$markers > 0 || [string trim $report] ne ""} {
  error "spare_route.tcl: the router left violations ($markers markers in spare_route_drc.rpt)"
}

set antennas [check_antennas -report_file $results/spare_antennas.log]
puts "eco_route: antenna violations $antennas after $rounds repair rounds"
if {$antennas != 0} { error "spare_route.tcl: $antennas nets break the antenna rules" }

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts "eco_route: [llength $unrouted] nets without wires"
if {[llength $unrouted] > 0} {
  error "spare_route.tcl: [llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
}

# RELEASE NETS THE ROUTER TOUCHED
set wires_after [wiring $block]
set rerouted {}
dict for {name boxes} $wires_before {
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $boxes} { lappend rerouted $name }
}
set handle [open $results/spare_rerouted.txt w]
puts $handle [join [lsort $rerouted] "\n"]
close $handle
puts "eco_route: [llength $new_nets] new nets routed, [llength $rerouted] release nets rerouted"

# TIMING AFTER
# The extracted wires reach the timer through a SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/spare_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/spare_after.spef
}
foreach corner $::env(CORNERS) {
  puts [format "eco_route: after %s setup %.1f hold %.1f" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# OUTPUTS
# Written as the flow's routed stage, so that its own final report and GDS merge take them.
write_db $results/5_route.odb
write_sdc $results/5_route.sdc
