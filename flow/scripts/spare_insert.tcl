# PLAN
# The placer's Tcl starts with an empty auto_path, so tcllib is looked up where tclsh finds it.
if {[catch {package require json}]} {
  lappend auto_path {*}[exec tclsh << {puts $auto_path}]
  package require json
}
set level $::env(SPARE_LEVEL)
set handle [open $::env(SPARE_PLAN)]
set plans [dict get [json::json2dict [read $handle]] levels]
close $handle
if {![dict exists $plans $level]} { error "spare_insert.tcl: the spare plan has no level $level" }
set plan [dict get $plans $level]

# LIBRARIES
# Both corners, read as the flow's own stages read them
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}

read_db $::env(SPARE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(SPARE_RESULTS)
set dbu [$block getDbUnitsPerMicron]

# TIMING BEFORE
# The release database as it was, with its extracted wires. The route step reads the same after.
set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/spare_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/spare_before.spef
}
foreach corner $::env(CORNERS) {
  puts [format "eco_insert: before %s setup %.1f hold %.1f" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

proc to_dbu {microns} { expr {round($microns * $::dbu)} }
proc to_um {value} { expr {double($value) / $::dbu} }

set pitch [to_dbu [dict get $plan pitch_um]]
set bound [to_dbu [dict get $plan bound_um]]
set halo [to_dbu [dict get $plan halo_um]]
set stagger [dict get $plan stagger]
set tie_loads [dict get $plan tie_max_loads]
set tie_master [$db findMaster [dict get $plan tie]]
if {$tie_master eq "NULL"} { error "spare_insert.tcl: no tie master [dict get $plan tie]" }
set tie_pin ""
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { set tie_pin [$mterm getName] }
}
if {$tie_pin eq ""} { error "spare_insert.tcl: tie master [$tie_master getName] has no output" }

set members {}
foreach entry [dict get $plan group] {
  set master [$db findMaster [dict get $entry master]]
  if {$master eq "NULL"} { error "spare_insert.tcl: no master [dict get $entry master] for [dict get $entry name]" }
  lappend members [list [dict get $entry name] $master]
}
# Widest first, so that the large cells take the gaps nearest the group's point
set members [lsort -decreasing -integer -command {apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $members]

# RELEASE CELLS
# Every cell of the input database is recorded, so that a move or a new master shows after legalisation.
set release [dict create]
set fill_rows [dict create]
set logic {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_g* $name]} { error "spare_insert.tcl: the database has spares already ($name)" }
  set master [$inst getMaster]
  dict set release $name [list [$master getName] [$inst getLocation] [$inst getOrient]]
  set box [$inst getBBox]
  if {[$master getType] eq "CORE_SPACER"} {
    dict lappend fill_rows [$box yMin] [list $inst [$box xMin] [$box xMax]]
  } elseif {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name]
  }
}
set release_logic [llength $logic]

# PLACEABLE AREA
# The rows, less every macro grown by the halo and every placement blockage, soft ones too.
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set row_spans [dict create]
set row_orient [dict create]
set row_grid [dict create]
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict lappend row_spans $y [list [$box xMin] [$box xMax]]
  dict set row_orient $y [$row getOrient]
  if {![dict exists $row_grid $y]} { dict set row_grid $y [list [lindex [$row getOrigin] 0] [$row getSpacing]] }
  set row_height [expr {max($row_height, [$box yMax] - $y)}]
}
if {[dict size $row_spans] == 0} { error "spare_insert.tcl: the database has no rows" }
set row_ys [lsort -integer [dict keys $row_spans]]

proc subtract {spans low high} {
  set kept {}
  foreach span $spans {
    lassign $span a b
    if {$high <= $a || $low >= $b} {
      lappend kept $span
      continue
    }
    if {$low > $a} { lappend kept [list $a $low] }
    if {$high < $b} { lappend kept [list $high $b] }
  }
  return $kept
}

# Spans cut to whole sites of the row's grid
proc on_grid {spans origin site} {
  set kept {}
  foreach span $spans {
    lassign $span a b
    set a [expr {$origin + int(ceil(double($a - $origin) / $site)) * $site}]
    set b [expr {$origin + int(floor(double($b - $origin) / $site)) * $site}]
    if {$b > $a} { lappend kept [list $a $b] }
  }
  return $kept
}

proc rows_within {low high} {
  set index [lsearch -sorted -integer -bisect $::row_ys [expr {$low - $::row_height}]]
  set found {}
  for {set index [expr {max($index, 0)}]} {$index < [llength $::row_ys]} {incr index} {
    set y [lindex $::row_ys $index]
    if {$y >= $high} { break }
    if {$y + $::row_height > $low} { lappend found $y }
  }
  return $found
}

set placeable [dict create]
foreach y $row_ys {
  set spans [lsort -integer -index 0 [dict get $row_spans $y]]
  foreach box $obstacles {
    lassign $box x1 y1 x2 y2
    if {$y + $row_height > $y1 && $y < $y2} { set spans [subtract $spans $x1 $x2] }
  }
  lassign [dict get $row_grid $y] origin site
  dict set placeable $y [on_grid $spans $origin $site]
}

# ROOM
# Sites not taken by a release cell other than fill or decap
set taken [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} { continue }
  set box [$inst getBBox]
  foreach y [rows_within [$box yMin] [$box yMax]] {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
set room [dict create]
dict for {y spans} $placeable {
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] { set spans [subtract $spans {*}$span] }
  }
  dict set room $y $spans
}

proc placeable_at {x y} {
  set index [lsearch -sorted -integer -bisect $::row_ys $y]
  if {$index < 0} { return 0 }
  set row [lindex $::row_ys $index]
  if {$y >= $row + $::row_height} { return 0 }
  foreach span [dict get $::placeable $row] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { return 1 }
  }
  return 0
}

proc nearest_placeable {x y} {
  set best ""
  foreach row $::row_ys {
    set dy [expr {$y < $row ? $row - $y : ($y >= $row + $::row_height ? $y - $row - $::row_height : 0)}]
    if {$best ne "" && $dy >= [lindex $best 0]} { continue }
    foreach span [dict get $::placeable $row] {
      lassign $span a b
      set px [expr {min(max($x, $a), $b - 1)}]
      set distance [expr {abs($px - $x) + $dy}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px [expr {$row + $::row_height / 2}]]
      }
    }
  }
  return $best
}

# RELEASE WIRES
# A spare pin or obstruction on a release wire would short that net (a release M2 wire crossed
# the M2 pin of an XOR2 in a first run). The release wires and vias on the layers that the new
# masters draw on, grown by each layer's spacing, are kept per row, and a master may not be
# placed where one of its shapes meets one. Supply pins are left out, since they lie on the rails.
set new_masters [concat [lmap member $members {lindex $member 1}] [list $tie_master]]
set master_shapes [dict create]
set shape_layers [dict create]
foreach master $new_masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  }
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} { continue }
    lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set shape_layers [$layer getName] [$layer getSpacing]
  }
  dict set master_shapes [$master getName] $shapes
}

set wires [dict create]
proc add_wire {layer x1 y1 x2 y2} {
  if {![dict exists $::shape_layers $layer]} { return }
  set grow [dict get $::shape_layers $layer]
  set box [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
  foreach row [rows_within [lindex $box 1] [lindex $box 3]] {
    dict lappend ::wires [list $row $layer] $box
  }
}

proc add_via {boxes x y} {
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} { continue }
    add_wire [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

set wire_shape [odb::dbShape]
set wire_shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire_shapes begin $wire
    while {[$wire_shapes next $wire_shape]} {
      if {[$wire_shape isVia]} {
        set via [$wire_shape getTechVia]
        if {$via eq "NULL"} { set via [$wire_shape getVia] }
        add_via [$via getBoxes] {*}[$wire_shape getViaXY]
      } else {
        add_wire [[$wire_shape getTechLayer] getName] [$wire_shape xMin] [$wire_shape yMin] \
          [$wire_shape xMax] [$wire_shape yMax]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} { continue }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      add_via [$via getBoxes] {*}[$sbox getViaXY]
    }
  }
}

# Left edges at which a master's shapes meet a release wire in a row, as closed intervals
set blocked [dict create]
proc blocked_lefts {row master} {
  set key [list $row [$master getName]]
  if {[dict exists $::blocked $key]} { return [dict get $::blocked $key] }
  set height [$master getHeight]
  set flipped [expr {[dict get $::row_orient $row] in {MX R180}}]
  set mirrored [expr {[dict get $::row_orient $row] in {MY R180}}]
  set width [$master getWidth]
  set spans {}
  foreach shape [dict get $::master_shapes [$master getName]] {
    lassign $shape layer x1 y1 x2 y2
    if {![dict exists $::wires [list $row $layer]]} { continue }
    if {$flipped} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
    if {$mirrored} { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
    set y1 [expr {$y1 + $row}]
    set y2 [expr {$y2 + $row}]
    foreach box [dict get $::wires [list $row $layer]] {
      lassign $box bx1 by1 bx2 by2
      if {$by2 <= $y1 || $by1 >= $y2} { continue }
      lappend spans [list [expr {$bx1 - $x2 + 1}] [expr {$bx2 - $x1 - 1}]]
    }
  }
  dict set ::blocked $key $spans
  return $spans
}

# Takes the free sites nearest a point for a master, and returns the row and left edge.
proc take_room {x y master} {
  set width [$master getWidth]
  set best ""
  set order [lsort -integer -index 0 [lmap row $::row_ys {list [expr {abs($row + $::row_height / 2 - $y)}] $row}]]
  foreach entry $order {
    lassign $entry dy row
    if {$best ne "" && $dy >= [lindex $best 0]} { break }
    lassign [dict get $::row_grid $row] origin site
    set lefts {}
    foreach span [dict get $::room $row] {
      lassign $span a b
      if {$b - $a >= $width} { lappend lefts [list $a [expr {$b - $width}]] }
    }
    if {[llength $lefts] == 0} { continue }
    foreach span [blocked_lefts $row $master] {
      set lefts [subtract $lefts [lindex $span 0] [expr {[lindex $span 1] + 1}]]
    }
    set ideal [expr {$x - $width / 2}]
    foreach span $lefts {
      lassign $span a b
      set a [expr {$origin + int(ceil(double($a - $origin) / $site)) * $site}]
      set b [expr {$origin + int(floor(double($b - $origin) / $site)) * $site}]
      if {$b < $a} { continue }
      set left [expr {min(max($ideal, $a), $b)}]
      set left [expr {$origin + round(double($left - $origin) / $site) * $site}]
      if {$left < $a} { incr left $site }
      if {$left > $b} { incr left -$site }
      set distance [expr {abs($left - $ideal) + $dy}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row $left] }
    }
  }
  if {$best eq ""} { return {} }
  lassign $best distance row left
  dict set ::room $row [subtract [dict get $::room $row] $left [expr {$left + $width}]]
  return [list $row $left]
}

# GROUPS
# A group is a list of cells {name master row x}, with the centre of its spares' bounding box.
set groups {}

proc place_group {x y} {
  set cells {}
  foreach member $::members {
    lassign $member name master
    set spot [take_room $x $y $master]
    if {$spot eq ""} { error "spare_insert.tcl: no room for a spare [$master getName] near [to_um $x] [to_um $y]" }
    lappend cells [list $name $master {*}$spot]
  }
  set xs {}
  set ys {}
  foreach cell $cells {
    lassign $cell name master row left
    lappend xs $left [expr {$left + [$master getWidth]}]
    lappend ys $row [expr {$row + $::row_height}]
  }
  set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  lappend ::groups [dict create cells $cells centre $centre point [list $x $y] spread $spread]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest_group {point} {
  set best ""
  foreach group $::groups {
    set distance [manhattan $point [dict get $group centre]]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

# LATTICE
# Rows of points half a pitch apart, each row offset by half a pitch from the last, centred on
# the core. Every point of the plane is then within half a pitch of a lattice point, and the
# points whose reach meets the core are kept.
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set reach [expr {$pitch / 2}]
set row_step [expr {$stagger ? $pitch / 2 : $pitch}]

proc outside_core {x y} {
  lassign $::core_box x1 y1 x2 y2
  expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}
}

set lattice {}
set rows_out [expr {int(ceil(double([$core yMax] - $centre_y + $reach) / $row_step))}]
set columns_out [expr {int(ceil(double([$core xMax] - $centre_x + $reach) / $pitch)) + 1}]
for {set j -$rows_out} {$j <= $rows_out} {incr j} {
  set offset [expr {$stagger && $j % 2 ? $pitch / 2 : 0}]
  for {set i -$columns_out} {$i <= $columns_out} {incr i} {
    set x [expr {$centre_x + $offset + $i * $pitch}]
    set y [expr {$centre_y + $j * $row_step}]
    if {[outside_core $x $y] < $reach} { lappend lattice [list $x $y] }
  }
}

# POINTS IN THE AREA
set outside {}
set in_place 0
foreach point $lattice {
  if {[placeable_at {*}$point]} {
    place_group {*}$point
    incr in_place
  } else {
    lappend outside $point
  }
}

# POINTS OUTSIDE IT
# Samples of the placeable area on a grid of a twentieth of the pitch (1 um at least) stand for a point's
# neighbourhood, the area within half a pitch of it. A point outside the area moves to the
# nearest placeable spot unless every sample of its neighbourhood is already within the bound of
# a group's centre. The points nearest the area go first.
set sample_step [expr {max([to_dbu 1.0], $pitch / 20)}]
set samples [dict create]
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $sample_step} {
  for {set x [$core xMin]} {$x < [$core xMax]} {incr x $sample_step} {
    if {[placeable_at $x $y]} {
      dict lappend samples [list [expr {$x / $reach}] [expr {$y / $reach}]] [list $x $y]
    }
  }
}

proc neighbourhood {point} {
  lassign $point x y
  set found {}
  for {set bx [expr {($x - $::reach) / $::reach}]} {$bx <= ($x + $::reach) / $::reach} {incr bx} {
    for {set by [expr {($y - $::reach) / $::reach}]} {$by <= ($y + $::reach) / $::reach} {incr by} {
      if {![dict exists $::samples [list $bx $by]]} { continue }
      foreach sample [dict get $::samples [list $bx $by]] {
        if {[manhattan $sample $point] <= $::reach} { lappend found $sample }
      }
    }
  }
  return $found
}

set ranked {}
foreach point $outside {
  set spot [nearest_placeable {*}$point]
  if {$spot ne ""} { lappend ranked [list [lindex $spot 0] $point [lrange $spot 1 2]] }
}
set dropped [expr {[llength $outside] - [llength $ranked]}]
set moved 0
foreach entry [lsort -integer -index 0 $ranked] {
  lassign $entry distance point spot
  set open 0
  foreach sample [neighbourhood $point] {
    set nearest [nearest_group $sample]
    if {$nearest eq "" || $nearest > $bound} {
      set open 1
      break
    }
  }
  if {$open} {
    place_group {*}$spot
    incr moved
  } else {
    incr dropped
  }
}

# CELLS OUT OF BOUND
# The release cell farthest from every group gets a group at the nearest spot with room, until
# every cell lies within the bound.
set added 0
set far $logic
while {1} {
  set worst ""
  set waiting {}
  foreach cell $far {
    set distance [nearest_group [lrange $cell 0 1]]
    if {$distance eq "" || $distance > $bound} {
      lappend waiting $cell
      if {$worst eq "" || $distance > [lindex $worst 0]} { set worst [list $distance $cell] }
    }
  }
  set far $waiting
  if {$worst eq ""} { break }
  set cell [lindex $worst 1]
  place_group {*}[lrange $cell 0 1]
  incr added
  if {[manhattan [lrange $cell 0 1] [dict get [lindex $groups end] centre]] > $bound} {
    error "spare_insert.tcl: no room within the bound of cell [lindex $cell 2]"
  }
}
puts "eco_insert: lattice [llength $lattice] points, $in_place in place, $moved moved, $dropped dropped, $added added"

# NAMES
# Groups are numbered from south to north and west to east by their centres.
set groups [lsort -command {apply {{a b} {
  lassign [dict get $a centre] ax ay
  lassign [dict get $b centre] bx by
  expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
}}} $groups]
if {[llength $groups] > 999} { error "spare_insert.tcl: [llength $groups] groups do not fit three digits" }

# TIES
# Each group's inputs, west to east, are shared out in runs of at most tie_max_loads, and each
# run's tie sits at the nearest free sites to the centre of the cells it feeds.
set tie_runs [dict create]
set number 0
set placed {}
foreach group $groups {
  incr number
  set prefix [format spare_g%03d $number]
  set pins {}
  foreach cell [lsort -integer -index 3 [dict get $group cells]] {
    lassign $cell name master row left
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend pins [list ${prefix}_$name [$mterm getName] [expr {$left + [$master getWidth] / 2}] $row]
      }
    }
    lappend placed [list ${prefix}_$name $master $row $left]
  }
  set tie 0
  for {set first 0} {$first < [llength $pins]} {incr first $tie_loads} {
    set run [lrange $pins $first [expr {$first + $tie_loads - 1}]]
    incr tie
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $run {lindex $pin 2}]] / double([llength $run]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $run {lindex $pin 3}]] / double([llength $run])) + $row_height / 2}]
    set spot [take_room $x $y $tie_master]
    if {$spot eq ""} { error "spare_insert.tcl: no room for tie $tie of $prefix" }
    lappend placed [list ${prefix}_tie$tie $tie_master {*}$spot]
    dict set tie_runs ${prefix}_tie$tie [concat {*}[lmap pin $run {lrange $pin 0 1}]]
  }
}

# FILL UNDER THE NEW CELLS
set removed [dict create]
foreach cell $placed {
  lassign $cell name master row left
  set right [expr {$left + [$master getWidth]}]
  if {![dict exists $fill_rows $row]} { continue }
  set kept {}
  foreach fill [dict get $fill_rows $row] {
    lassign $fill inst x1 x2
    if {$x2 <= $left || $x1 >= $right} {
      lappend kept $fill
      continue
    }
    dict incr removed [[$inst getMaster] getName]
    dict unset release [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict set fill_rows $row $kept
}

# NEW CELLS
set new_cells {}
foreach cell $placed {
  lassign $cell name master row left
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get $row_orient $row]
  $inst setLocation $left $row
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
}

# A tie's net must not bear the tie's own name. A SPEF node of such a net (name:index) then reads
# as a pin of the instance, and sign-off's timer left 132 tie nets unannotated (STA-1652).
dict for {name loads} $tie_runs {
  set net [odb::dbNet_create $block ${name}_net]
  [[$block findInst $name] findITerm $tie_pin] connect $net
  foreach {inst_name pin} $loads {
    [[$block findInst $inst_name] findITerm $pin] connect $net
  }
  $net setDoNotTouch 1
}
global_connect
foreach inst $new_cells { $inst setDoNotTouch 1 }

# LEGALISATION
# Release cells are LOCKED while the new cells are legalised, then PLACED again. Cells that
# were FIXED, FIRM or LOCKED stay so.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# CHECKS
set shifted 0
foreach inst $new_cells cell $placed {
  lassign $cell name master row left
  lassign [$inst getLocation] x y
  set shifted [expr {max($shifted, abs($x - $left) + abs($y - $row))}]
}
set moved_cells {}
set changed_cells {}
dict for {name entry} $release {
  lassign $entry master location orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    lappend changed_cells $name
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved_cells $name
  }
}
puts "eco_insert: [llength $moved_cells] release cells moved, [llength $changed_cells] changed or lost their master"
if {[llength $moved_cells] + [llength $changed_cells] > 0} {
  error "spare_insert.tcl: release cells moved ([lrange $moved_cells 0 9]) or changed ([lrange $changed_cells 0 9])"
}
check_placement -verbose

# SUMMARY
set spares [expr {[llength $groups] * [llength $members]}]
set ties [dict size $tie_runs]
puts "eco_insert: [llength $groups] groups, $spares spares, $ties ties of [$tie_master getName]"
foreach member [dict get $plan group] {
  puts "eco_insert: spare [dict get $member name] [dict get $member master] [llength $groups]"
}
set fill_count 0
set decap_count 0
dict for {master count} $removed {
  if {[string match *DECAP* $master]} { incr decap_count $count } else { incr fill_count $count }
  puts "eco_insert: removed $master $count"
}
puts "eco_insert: $fill_count fill and $decap_count decap cells removed"

set worst 0
foreach cell $logic { set worst [expr {max($worst, [nearest_group [lrange $cell 0 1]])}] }
set spread [tcl::mathfunc::max {*}[lmap group $groups {dict get $group spread}]]
puts [format "eco_insert: farthest release cell %.1f um from a group (bound %.1f), widest group %.1f um, new cells shifted by legalisation %.3f um at most" \
  [to_um $worst] [to_um $bound] [to_um $spread] [to_um $shifted]]
set share [expr {100.0 * $spares / $release_logic}]
puts [format "eco_insert: spares %.2f%% of %d release standard cells (plan minimum %.2f%%)" \
  $share $release_logic [expr {100.0 * [dict get $plan min_share]}]]
if {$share < 100.0 * [dict get $plan min_share]} { error "spare_insert.tcl: spares below the plan's minimum share" }

set number 0
foreach group $groups {
  incr number
  lassign [dict get $group centre] x y
  lassign [dict get $group point] px py
  puts [format "eco_insert: group spare_g%03d at %.2f %.2f for point %.2f %.2f" $number [to_um $x] [to_um $y] [to_um $px] [to_um $py]]
}

# OUTPUTS
set handle [open $results/spare_nets.txt w]
puts $handle [join [lsort [lmap name [dict keys $tie_runs] {set name ${name}_net}]] "\n"]
close $handle
set handle [open $results/spare_cells.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $handle [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [to_um $x] [to_um $y]]
}
close $handle
set handle [open $results/spare_base_cells.txt w]
puts $handle [join [lsort [dict keys $release]] "\n"]
close $handle

write_db $results/spare_1_inserted.odb
