source [file join [file dirname [info script]] top_outline.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

set slice_master [[ord::get_db] findMaster pacer_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set outline [top_outline $slice_width $slice_height]
dict with outline {}

# Vertical pins sit on M5 tracks and horizontal ones on M4 tracks.
set m5_pitch 0.048
set m5_offset 0.012
set m4_pitch 0.048
set m4_offset 0.012

proc expand_bits {entry} {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> name first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    set bits {}
    for {set i $first} {$i != $last + $step} {incr i $step} {
      lappend bits "$name\[$i\]"
    }
    return $bits
  }
  return [list $entry]
}

proc place_row {pins layer x_first pitch y {size {0.024 0.192}}} {
  set x $x_first
  foreach pin $pins {
    if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} { error "no port $pin" }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc place_column {pins layer x y_first pitch {size {0.192 0.024}}} {
  set y $y_first
  foreach pin $pins {
    if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} { error "no port $pin" }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size \
      -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

proc on_track {value pitch offset} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# SOUTH EDGE
# Command, clock, reset, timebase and departure pins in the order of south_pins.txt, centred
# between the flow-table groups, 30 M5 tracks apart.
set handle [open $::env(SOUTH_PIN_ORDER)]
set south_pins {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  lappend south_pins {*}[expand_bits $line]
}
close $handle

set south_pitch [expr {30 * $m5_pitch}]
set south_span [expr {([llength $south_pins] - 1) * $south_pitch}]
set south_x [on_track [expr {($die_width - $south_span) / 2}] $m5_pitch $m5_offset]
place_row $south_pins M5 $south_x $south_pitch 0

# NORTH EDGE
# APB above the channel between slices 1 and 2, every other M5 track, so that its wires run
# south along that channel.
set apb_pins [list pclk presetn psel penable pwrite]
foreach bus {paddr[0:11] pwdata[0:31] prdata[0:31]} {
  lappend apb_pins {*}[expand_bits $bus]
}
lappend apb_pins pready pslverr

set channel_centre [expr {$edge_margin + $west_extra \
  + 2 * $slice_width + 1.5 * $slice_channel}]
set apb_pitch [expr {2 * $m5_pitch}]
set apb_span [expr {([llength $apb_pins] - 1) * $apb_pitch}]
set apb_x [on_track [expr {$channel_centre - $apb_span / 2}] $m5_pitch $m5_offset]
place_row $apb_pins M5 $apb_x $apb_pitch $die_height

# WEST AND EAST EDGES
# Scan chains leave from the edge nearest their slice, level with the gap between the flow
# table and the slice row. Chain 16 is on the west edge and 17 and 18 on the east.
set scan_west [list scan_en]
set scan_east {}
foreach bit {0 1 2 3 4 5 6 7 16} {
  lappend scan_west "scan_in\[$bit\]" "scan_out\[$bit\]"
}
foreach bit {8 9 10 11 12 13 14 15 17 18} {
  lappend scan_east "scan_in\[$bit\]" "scan_out\[$bit\]"
}

set scan_pitch [expr {4 * $m4_pitch}]
set gap_centre [expr {$edge_margin + $ram_height + $port_halo / 2}]
foreach {pins x} [list $scan_west 0 $scan_east $die_width] {
  set span [expr {([llength $pins] - 1) * $scan_pitch}]
  set y [on_track [expr {$gap_centre - $span / 2}] $m4_pitch $m4_offset]
  place_column $pins M4 $x $y $scan_pitch
}

# CHECK
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the edge"
  }
}
