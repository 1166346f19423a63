set platform $::env(PLATFORM_DIR)
set results $::env(ECO_RESULTS)

# LIBRARIES
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}

# DESIGN
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
source [file join [file dirname [info script]] top_layer_rc.tcl]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# RELEASE 1.1 CELLS
# Later steps hold these cells, and tell the fix's changes from them.
set release [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
  dict set release [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set handle [open $results/eco_base_cells.txt w]
puts $handle [join [lsort [dict keys $release]] "\n"]
close $handle

proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return ""
}

set flop_drivers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^S?DF} [[$inst getMaster] getName]]} { dict set flop_drivers [$inst getName] [clock_driver $inst] }
}

# PARASITICS
# Every net keeps its extracted wires until the fix changes its pins or its cells. The timer
# then estimates that net again from its global route. On the moved clock copies of release 1.1
# that read 10 to 15 ps later than the routed wires, so the figures before the route are on the
# safe side.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco2_0_release.spef
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/eco2_0_release.spef
}

source [file join [file dirname [info script]] eco2_boundary.tcl]

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "%s %s setup %.1f hold %.1f" $label $corner [worst_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
}

report_boundary "eco2_clock: before"
report_slack "eco2_clock: before"
remove_fillers
global_route -start_incremental

# RELEASE 1.1 CLOCK COPIES
# Release 1.1 clocked its new flops from leaf copies, hung on branch copies, some fed through
# trunk copies from a release net. A branch copy's family is that release net.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
  }
  return $loads
}

proc manhattan {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] u v
  expr {abs($x - $u) + abs($y - $v)}
}

set branches [dict create]
foreach inst [$block getInsts] {
  if {![string match eco1_clkbranch_* [$inst getName]]} { continue }
  set trunks {}
  set feed [[$inst findITerm A] getNet]
  while {[set trunk [driver_of $feed]] ne "" && [string match eco1_clktrunk_* [$trunk getName]]} {
    lappend trunks $trunk
    set feed [[$trunk findITerm A] getNet]
  }
  dict set branches [$inst getName] [dict create inst $inst family [$feed getName] trunks $trunks]
}

# WIDE BRANCH COPIES
# Release 1.1 gave each branch copy the leaves of one release branch, wherever the placer had put
# their flops, so one copy can drive leaves 75 um apart. A branch copy whose leaves spread over
# more than ECO2_SPLIT_UM (half the perimeter of their box) hands each leaf to the nearest other
# branch copy of its family.
set split [expr {round($::env(ECO2_SPLIT_UM) * [$block getDbUnitsPerMicron])}]
set changed_nets [dict create]
set regrouped {}
dict for {name branch} $branches {
  set own [dict get $branch inst]
  set output [[$own findITerm Y] getNet]
  set leaves [loads_of $output]
  set xs [lmap leaf $leaves {lindex [$leaf getLocation] 0}]
  set ys [lmap leaf $leaves {lindex [$leaf getLocation] 1}]
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$spread <= $split} { continue }
  puts [format "eco2_clock: %s drives %d leaves over %.1f um" $name [llength $leaves] [ord::dbu_to_microns $spread]]
  foreach leaf $leaves {
    set nearest ""
    dict for {other entry} $branches {
      set inst [dict get $entry inst]
      if {$inst eq $own || [dict get $entry family] ne [dict get $branch family]} { continue }
      set distance [manhattan $leaf $inst]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} { error "eco2_clock.tcl: $name has no other branch copy of its family" }
    set target [[$nearest findITerm Y] getNet]
    dict set changed_nets [$output getName] 1
    dict set changed_nets [$target getName] 1
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $target
    lappend regrouped [$leaf getName]
    puts [format "eco2_clock: %s from %s to %s (%.1f um)" [$leaf getName] $name [$nearest getName] \
      [ord::dbu_to_microns $nearest_distance]]
  }
}

# EMPTY BRANCH COPIES
# A branch copy left without leaves goes, with the trunk copies that fed it alone.
dict for {name branch} $branches {
  set inst [dict get $branch inst]
  if {[llength [loads_of [[$inst findITerm Y] getNet]]] > 0} { continue }
  set chain [concat [list $inst] [dict get $branch trunks]]
  foreach cell $chain {
    set output [[$cell findITerm Y] getNet]
    if {[llength [loads_of $output]] > 0} { break }
    set input [[$cell findITerm A] getNet]
    dict set changed_nets [$input getName] 1
    dict unset changed_nets [$output getName]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  dict unset branches $name
  puts "eco2_clock: $name and its trunk copies removed"
}

# BRANCH PLACES
# A branch copy whose leaves changed stands at the centre of its leaves, and the trunk copy at the
# tree end drives the long wire.
set moved {}
set fixed_branches {}
dict for {name branch} $branches {
  set inst [dict get $branch inst]
  set output [[$inst findITerm Y] getNet]
  if {![dict exists $changed_nets [$output getName]]} { continue }
  set leaves [loads_of $output]
  set x [expr {round([tcl::mathop::+ {*}[lmap leaf $leaves {lindex [$leaf getLocation] 0}]] / double([llength $leaves]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap leaf $leaves {lindex [$leaf getLocation] 1}]] / double([llength $leaves]))}]
  $inst setLocation $x $y
  dict set changed_nets [[[$inst findITerm A] getNet] getName] 1
  lappend moved $name
  lappend fixed_branches $name
  puts [format "eco2_clock: %s to %.1f %.1f for %d leaves" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $leaves]]
}
report_boundary "eco2_clock: regrouped"

# SIZES
# The trunk copies, the branch copy and its leaves of each moved branch are sized as three
# groups. Each move tries every size of the list for one group and keeps the one that lowers the
# worst skew across the slice boundaries most, until no move gains half a ps.
set sizes {BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set groups {}
foreach name $fixed_branches {
  set branch [dict get $branches $name]
  set inst [dict get $branch inst]
  if {[llength [dict get $branch trunks]] > 0} { lappend groups [dict get $branch trunks] }
  lappend groups [list $inst]
  lappend groups [loads_of [[$inst findITerm Y] getNet]]
}

proc masters_of {cells} { lmap cell $cells {[$cell getMaster] getName} }

proc set_masters {cells masters} {
  foreach cell $cells master $masters { replace_cell [$cell getName] $master }
}

set worst [worst_skew]
set resized [dict create]
for {set step 1} {$step <= 20} {incr step} {
  set best ""
  set best_worst $worst
  foreach group $groups {
    set masters [masters_of $group]
    foreach size $sizes {
      set trial [lmap master $masters {regsub {^BUFx[0-9]+f?_} $master ${size}_}]
      if {$trial eq $masters} { continue }
      set_masters $group $trial
      set figure [worst_skew]
      if {$figure < $best_worst - 0.5} {
        set best [list $group $trial]
        set best_worst $figure
      }
      set_masters $group $masters
    }
  }
  if {$best eq ""} { break }
  lassign $best group trial
  set_masters $group $trial
  foreach cell $group { dict set resized [$cell getName] 1 }
  set worst $best_worst
  puts [format "eco2_clock: %s to %s, worst skew %.1f ps" [join [lmap cell $group {$cell getName}] ", "] \
    [lindex $trial 0] $worst]
}
report_boundary "eco2_clock: sized"

# LEGALIZE
# Every release 1.1 cell but the fix's buffers is LOCKED while they are legalized, then PLACED again.
set fix_cells [lsort -unique [concat $moved $regrouped [dict keys $resized]]]
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]] && [lsearch -exact $fix_cells [$inst getName]] < 0 \
    && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# CHANGED CELLS AND NETS
# A buffer that moved or changed size takes its nets into the reroute, and those nets lose their
# old wires.
set changes {}
dict for {name entry} $release {
  lassign $entry master location
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend changes [list removed $name]
    continue
  }
  set kinds {}
  if {[[$inst getMaster] getName] ne $master} { lappend kinds resized }
  if {[$inst getLocation] ne $location} { lappend kinds moved }
  if {[lsearch -exact $regrouped $name] >= 0} { lappend kinds regrouped }
  if {[llength $kinds] == 0} { continue }
  if {[lsearch -exact $fix_cells $name] < 0} { error "eco2_clock.tcl: release cell $name changed outside the fix" }
  lappend changes [list [join $kinds ,] $name [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed_nets [$net getName] 1 }
  }
}
dict for {name driver} $flop_drivers {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [clock_driver $inst] ne $driver} { lappend changes [list flop $name [clock_driver $inst]] }
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
report_boundary "eco2_clock: placed"
report_slack "eco2_clock: placed"

set handle [open $results/eco2_1_nets.txt w]
puts $handle [join [lsort [dict keys $changed_nets]] "\n"]
close $handle
set handle [open $results/eco2_1_changes.txt w]
foreach change [lsort -index 1 $changes] { puts $handle [join $change " "] }
close $handle
foreach change $changes { puts "eco2_clock: change [join $change { }]" }
puts "eco2_clock: [llength $changes] release cells changed, [dict size $changed_nets] nets to route again"

# DETAILED ROUTE
# The spare step extracts its input, so the changed nets are routed here. As in release 1.1's
# ECO, a route that stops on a pin without an access point takes that pin's nets off too and
# runs again.
proc route_changes {block results} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    file delete -force $results/eco2_route_drc.rpt
    if {![catch {detailed_route -output_drc $results/eco2_route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
      return
    }
    puts "eco2_clock: detailed route stopped: $message"
    set nets {}
    foreach word [regexp -all -inline {[^\s'"()]+} $message] {
      set parts [split $word /]
      if {[llength $parts] < 2} { continue }
      set inst [$block findInst [join [lrange $parts 0 end-1] /]]
      if {$inst eq "NULL"} { continue }
      set iterm [$inst findITerm [lindex $parts end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    if {[llength $nets] == 0} { error "eco2_clock.tcl: detailed route failed: $message" }
    global_route -start_incremental
    foreach name [lsort -unique $nets] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    puts "eco2_clock: wires of [join [lsort -unique $nets] {, }] taken off for another route"
  }
  error "eco2_clock.tcl: detailed route failed three times"
}

route_changes $block $results

# Diodes go in with every release 1.1 cell held, and the changed nets are routed again.
set rounds 0
while {[check_antennas] && $rounds < 5} {
  incr rounds
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  repair_antennas
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  global_route -end_incremental
  route_changes $block $results
}

# ROUTE CHECKS
# The router's last report must hold no marker, the antenna check must pass and every net with
# two pins or more must have a wire.
set handle [open $results/eco2_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set antennas [check_antennas -report_file $results/eco2_clock_antennas.log]
puts "eco2_clock: router violations $markers, antenna violations $antennas after $rounds repair rounds"
if {$markers > 0 || $antennas > 0} { error "eco2_clock.tcl: the route left $markers router and $antennas antenna violations" }
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted] > 0} { error "eco2_clock.tcl: [llength $unrouted] nets have no wire: [lrange $unrouted 0 9]" }

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco2_1_clock.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/eco2_1_clock.spef
}
report_boundary "eco2_clock: routed"
report_slack "eco2_clock: routed"

write_db $results/eco2_1_clock.odb
