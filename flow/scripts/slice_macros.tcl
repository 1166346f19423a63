set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set row_height 0.27

# MACROS BY QUERY
# Leaf macros by lane and bank, and the L1 macro, from the hierarchy of their names.
set leaf {}
set l1 {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {[regexp {g_lane\\?\[(\d+)\\?\]\.u_lane\.g_bank\\?\[(\d+)\\?\]} $name -> lane bank]} {
    dict set leaf $lane $bank $inst
  } elseif {[$master getName] eq "fakeram7_64x256"} {
    set l1 $inst
  } else {
    error "slice_macros.tcl: macro $name has no place in the plan"
  }
}
if {[dict size $leaf] != 4 || $l1 eq ""} { error "slice_macros.tcl: expected four leaf lanes and one L1 macro" }

# place_macro puts the M4 pins of the macro on the routing tracks, which a bare location does
# not (DRT-0073 at global routing). FIRM keeps the macro placer from moving the macros again.
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# LEAF LANES
# Lanes 0 and 1 stand on the west edge, mirrored so that their pins face east, and lanes 2 and 3
# on the east edge with their pins facing west. Bank 0 is below bank 1 in each lane, lane 0 and
# lane 2 in the south half, next to the slice pins. Stacked macros keep a gap, because a pin at
# the foot of one breaks M4 spacing to the obstruction of the macro below when they abut.
set gap $::env(MACRO_STACK_GAP)
foreach lane {0 1 2 3} {
  foreach bank {0 1} {
    set inst [dict get $leaf $lane $bank]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [expr {$core_bottom + (2 * ($lane % 2) + $bank) * ($height + $gap)}]
    if {$lane < 2} {
      place_at $inst $core_left $y MY
    } else {
      place_at $inst [expr {$core_right - $width}] $y R0
    }
  }
}

# L1 MACRO
# Upright at the north of the centre column, pins west, toward the pair results of the lanes.
set width [expr {double([[$l1 getMaster] getWidth]) / $dbu}]
set height [expr {double([[$l1 getMaster] getHeight]) / $dbu}]
set centre [expr {($core_left + $core_right) / 2}]
set x [expr {floor(($centre - $width / 2 + $::env(L1_EAST_SHIFT)) / 0.054) * 0.054}]
set y [expr {floor(($core_top - $height) / $row_height) * $row_height}]
place_at $l1 $x $y R0

# HOLD BUFFER STRIPS
# Each SRAM input needs about five hold buffers at every corner. A soft blockage along each pin
# edge keeps global placement out of that strip, so repair finds room for them next to the pins.
set strip [expr {round($::env(HOLD_STRIP_WIDTH) * $dbu)}]
set halo [expr {round([lindex $::env(MACRO_ROWS_HALO_X) 0] * $dbu)}]
set macros [list $l1]
dict for {lane banks} $leaf { lappend macros {*}[dict values $banks] }
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {$x1 + $strip}]
  } else {
    set x2 [expr {[$box xMin] - $halo}]
    set x1 [expr {$x2 - $strip}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}
