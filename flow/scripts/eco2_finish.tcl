source [file join [file dirname [info script]] eco_load.tcl]
source [file join [file dirname [info script]] eco_scan.tcl]

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# CHAINS
# Every scan flop but the spares lies on exactly one of the top's chains. The spare flops are
# scan flops too, with every input tied, and stay off the chains.
set seen [dict create]
set lengths {}
foreach bit $::eco_chains {
  set flops [trace_chain $block $bit]
  foreach inst $flops { dict incr seen [$inst getName] }
  lappend lengths "$bit [llength $flops]"
}
set missing {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} { continue }
  if {[string match spare_g* [$inst getName]]} {
    if {[dict exists $seen [$inst getName]]} { error "eco2_finish.tcl: spare flop [$inst getName] is on a chain" }
    incr spare_flops
    continue
  }
  if {![dict exists $seen [$inst getName]]} { lappend missing [$inst getName] }
}
if {[llength $missing] > 0} { error "eco2_finish.tcl: [llength $missing] scan flops on no chain: [lrange $missing 0 9]" }
dict for {name count} $seen {
  if {$count > 1} { error "eco2_finish.tcl: scan flop $name lies on $count chains" }
}
puts "eco2_finish: chains [join $lengths {, }], $spare_flops spare flops off the chains"

# OUTPUTS
# Written as the flow's routed stage, so that its own final report and GDS merge take them.
write_db $results/5_route.odb
write_sdc $results/5_route.sdc
