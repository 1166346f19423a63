source [file join [file dirname [info script]] eco_load.tcl]
set spares $::env(ECO2_SPARES)

# CHANGED NETS
# The clock step routed its own nets and the spare step the tie nets. Each must have its wire
# on the filled database, and the router may have moved other release nets on its way.
set changed [concat [read_names $results/eco2_1_nets.txt] [read_names $spares/spare_nets.txt]]
set reroute [concat $changed [read_names $spares/spare_rerouted.txt]]
set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco2_route.tcl: no net $name" }
  if {[$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted] > 0} {
  error "eco2_route.tcl: [llength $unrouted] changed nets have no wire: [lrange $unrouted 0 9]"
}
puts "eco2_route: [llength $changed] changed nets routed, [llength [lsort -unique $reroute]] nets rerouted in all"

# EXTRACTED TIMING
# The flow's mode, scan_en free, so that the shift paths count for hold as well.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco2_3_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/eco2_3_routed.spef
}
report_slack "eco2_route: routed"
source [file join [file dirname [info script]] eco2_boundary.tcl]
report_boundary "eco2_route: routed"

# CLOCK OF THE NEW FLOPS
# Latest clock arrival at the flops that each of the fix's leaf buffers drives, slow corner
set handle [open $results/eco2_1_changes.txt]
set changes [split [string trim [read $handle]] "\n"]
close $handle
foreach change $changes {
  lassign $change kinds name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} { continue }
  set latest ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
    if {$pin eq "NULL" || $pin eq ""} { continue }
    set arrival [late_arrival $pin]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  if {$latest ne ""} { puts [format "eco2_route: leaf %s %s latest flop %.1f ps" $name [[$inst getMaster] getName] $latest] }
}

# ANTENNAS AND WIRES
check_antennas -report_file $results/eco2_antennas.log
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted] > 0} {
  error "eco2_route.tcl: [llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
}

set handle [open $results/eco2_3_nets.txt w]
puts $handle [join [lsort -unique $reroute] "\n"]
close $handle

write_db $results/eco2_3_routed.odb
