source [file join [file dirname [info script]] eco_load.tcl]
source [file join [file dirname [info script]] eco_scan.tcl]

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# CHAINS
set lengths [check_chains $block]
puts "eco_finish: chains [join [lmap {bit length} $lengths {format "%s %d" $bit $length}] {, }]"

# OUTPUTS
# Written as the flow's routed stage, so that its own final report and GDS merge take them.
write_db $results/5_route.odb
write_sdc $results/5_route.sdc
