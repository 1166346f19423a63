source [file join [file dirname [info script]] top_outline.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# SLICES
# One row across the north, slice 0 at the west, ports facing south.
set slices [instances_of pacer_slice]
if {[llength $slices] != 4} { error "expected 4 slices, found [llength $slices]" }
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set outline [top_outline $slice_width $slice_height]
dict with outline {}

set slice_y [expr {$die_height - $edge_margin - $slice_height}]
set x [expr {$edge_margin + $west_extra}]
foreach slice $slices {
  place_macro -macro_name [$slice getName] -location [list $x $slice_y] -orientation R0
  set x [expr {$x + $slice_width + $slice_channel}]
}

# Keep global placement out of the strip under the slice ports, so the port wires can turn
# north. The blockage is soft because the taps of those rows stand in it.
foreach slice $slices {
  set box [$slice getBBox]
  set halo [odb::dbBlockage_create $block [$box xMin] \
    [expr {[$box yMin] - [ord::microns_to_dbu $port_halo]}] [$box xMax] [$box yMin]]
  $halo setSoft
}

# FLOW TABLE
# Two groups of two facing pairs, at the west and east ends of the south band. The pins are on
# the west edge of an upright macro, so MY turns them east toward its partner across the channel.
set rams [instances_of fakeram7_2048x39]
if {[llength $rams] != 8} { error "expected 8 flow-table macros, found [llength $rams]" }
set group_width [expr {4 * $ram_width + 2 * $ram_channel}]
set pair_width [expr {2 * $ram_width + $ram_channel}]
set group_x [list $edge_margin [expr {$die_width - $edge_margin - $group_width}]]

set index 0
foreach x0 $group_x {
  foreach pair {0 1} {
    set pair_x [expr {$x0 + $pair * $pair_width}]
    set ram [lindex $rams $index]
    place_macro -macro_name [$ram getName] -location [list $pair_x $edge_margin] -orientation MY
    set ram [lindex $rams [expr {$index + 1}]]
    set east_x [expr {$pair_x + $ram_width + $ram_channel}]
    place_macro -macro_name [$ram getName] -location [list $east_x $edge_margin] -orientation R0
    incr index 2
  }
}

# CHECKS
set ram_top [expr {$edge_margin + $ram_height}]
if {$slice_y - $ram_top < $port_halo - $row_height} {
  error "slice row at $slice_y leaves no port halo above the flow table"
}
foreach inst [concat $slices $rams] {
  $inst setPlacementStatus FIRM
}
