read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set results $::env(ECO_RESULTS)

set handle [open $results/eco_base_cells.txt]
set base [dict create]
foreach name [split [string trim [read $handle]] "\n"] { dict set base $name 1 }
close $handle

# HOLD THE RELEASE CELLS
# Every release 1.0 cell that the placer could move is LOCKED, so that only new cells are
# legalized, and set back to PLACED afterwards. Cells that were FIXED or FIRM stay so.
set held {}
set places [dict create]
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $base [$inst getName]]} {
    incr new_cells
    continue
  }
  dict set places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco_place: [llength $held] release cells held, $new_cells new cells to place"

detailed_placement

foreach inst $held { $inst setPlacementStatus PLACED }

# MOVED CELLS
set moved {}
dict for {name location} $places {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $location} { lappend moved $name }
}
puts "eco_place: [llength $moved] release cells moved"
foreach name $moved { puts "eco_place: moved $name" }

foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]]} { continue }
  lassign [$inst getLocation] x y
  puts [format "eco_place: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
check_placement -verbose

# A moved release cell takes its nets into the reroute.
set handle [open $results/eco_1_nets.txt]
set nets [split [string trim [read $handle]] "\n"]
close $handle
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
  }
}
set handle [open $results/eco_2_nets.txt w]
puts $handle [join [lsort -unique $nets] "\n"]
close $handle

write_db $results/eco_2_placed.odb
