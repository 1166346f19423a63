source [file join [file dirname [info script]] eco_load.tcl]
source [file join [file dirname [info script]] eco_scan.tcl]
source [file join [file dirname [info script]] eco3_spares.tcl]

proc pin_count {net} { expr {[llength [$net getITerms]] + [llength [$net getBTerms]]} }

# CELLS
# Every cell of the input layout, fill and decap included, with its master, place, orientation
# and placement status, and no other cell.
set release [dict create]
set handle [open $results/eco3_0_cells.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  dict set release [lindex $line 0] [lrange $line 1 end]
}
close $handle
set faults {}
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $release $name]} {
    lappend faults "$name is new"
    continue
  }
  incr kept
  if {[dict get $release $name] ne $now} { lappend faults "$name was [dict get $release $name], is $now" }
}
set lost [expr {[dict size $release] - $kept}]
puts "eco3_check: [llength [$block getInsts]] cells, [llength $faults] changed or new, $lost lost"
if {[llength $faults] > 0 || $lost != 0} { error "eco3_check.tcl: the cells differ from the input layout: [lrange $faults 0 9]" }

# WIRES
# Each changed net with two pins or more has its wire, and so has every other such net.
set changed [read_names $results/eco3_1_nets.txt]
set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco3_check.tcl: no net $name" }
  if {[pin_count $net] >= 2 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted] > 0} { error "eco3_check.tcl: [llength $unrouted] changed nets have no wire: [lrange $unrouted 0 9]" }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [pin_count $net] < 2} { continue }
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted] > 0} { error "eco3_check.tcl: [llength $unrouted] nets have no wire: [lrange $unrouted 0 9]" }
puts "eco3_check: [llength $changed] changed nets, all with two pins or more wired"

# SPARES
# The used spares are those of the list, and every other spare but those that the input layout
# had connected still has its inputs on its ties and its output open.
set used [dict create]
foreach line [read_names $results/spares_used.txt] {
  lassign $line name master cell
  set inst [find_inst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "eco3_check.tcl: no spare $name of $master" }
  if {[is_free $inst]} { error "eco3_check.tcl: used spare $name is still free" }
  dict set used [$inst getName] $cell
}
set taken [dict create]
foreach name [read_names $results/spares_taken.txt] {
  if {$name ne ""} { dict set taken $name 1 }
}
set busy {}
set spares 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_g\d{3}_(\w+)$} [$inst getName] -> type] || [string match tie* $type]} { continue }
  incr spares
  if {[dict exists $taken [$inst getName]]} { continue }
  if {![dict exists $used [$inst getName]] && ![is_free $inst]} { lappend busy [$inst getName] }
}
if {[llength $busy] > 0} { error "eco3_check.tcl: [llength $busy] spares off the list are connected: [lrange $busy 0 9]" }
puts "eco3_check: [dict size $used] of $spares spares used, [dict size $taken] taken before, every other one free"

set lengths [check_eco3_chains $block]
puts "eco3_check: chains [join $lengths {, }]"

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco3_3_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/eco3_3_routed.spef
}
report_slack "eco3_check: routed"
source [file join [file dirname [info script]] eco2_boundary.tcl]
report_boundary "eco3_check: routed"
dict for {spare cell} $used {
  foreach iterm [[find_inst $spare] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} { continue }
    set pin [get_pins "$spare/[[$iterm getMTerm] getName]"]
    puts [format "eco3_check: routed %s %s setup %.1f hold %.1f" $cell $spare [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
foreach line [read_names $results/eco3_1_flops.txt] {
  if {$line eq ""} { continue }
  lassign $line spare register
  set at [late_arrival [get_pins "$spare/CLK"]]
  set own [late_arrival [get_pins "$register/CLK"]]
  puts [format "eco3_check: routed clock %s %.1f ps, %s %.1f ps (%+.1f)" $spare $at $register $own [expr {$at - $own}]]
}

# OUTPUTS
# Written as the flow's fill stage, so that its own final report and GDS merge take them with no
# fill of their own.
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
