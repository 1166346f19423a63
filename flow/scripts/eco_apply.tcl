source [file join [file dirname [info script]] eco_scan.tcl]

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(ECO_RESULTS)

# BASE CELLS
# Later steps tell release 1.0's cells from new ones by this list.
set handle [open $results/eco_base_cells.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} { puts $handle [$inst getName] }
}
close $handle

remove_fillers

# PATCH
set handle [open $::env(ECO_PATCH_LINES)]
set patch {}
foreach line [split [read $handle] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] > 0} { lappend patch $words }
}
close $handle

proc patch_entries {patch kind} {
  set entries {}
  foreach words $patch {
    if {[lindex $words 0] eq $kind} { lappend entries [lrange $words 1 end] }
  }
  return $entries
}

# Names in the patch may be written with or without the database's escaped brackets.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} { return $object }
  }
  error "eco_apply.tcl: no [string tolower $kind] $name"
}

# A net counts as changed when its pins at the end differ from those it had when first touched.
set ::touched [dict create]

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc touch {net} {
  if {$net ne "NULL" && ![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] [net_pins $net]
  }
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    touch $net
    $iterm connect $net
  }
}

proc attach_bterm {bterm net} {
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $bterm disconnect
  }
  touch $net
  $bterm connect $net
}

# Moves the scan path that leaves net onto another net.
proc move_scan_path {from to} {
  set found [next_stage $from]
  if {$found eq ""} { error "eco_apply.tcl: no scan path leaves net [$from getName]" }
  set load [lindex $found 0]
  if {[is_bterm $load]} { attach_bterm $load $to } else { attach $load $to }
}

# NEW NETS
foreach entry [patch_entries $patch net] {
  set name [lindex $entry 0]
  if {[$block findNet $name] ne "NULL"} { error "eco_apply.tcl: new net $name exists already" }
  touch [odb::dbNet_create $block $name]
}

set lengths_before [lmap bit $::eco_chains {llength [trace_chain $block $bit]}]

# REMOVED FLOPS OUT OF THEIR CHAINS
# Each removed flop's successor on the chain takes the flop's own scan input, so the chain closes
# around it before it goes.
set removed_flops [lmap entry [patch_entries $patch removed_flop] {find_object Inst [lindex $entry 0]}]
foreach inst $removed_flops {
  if {![is_scan_flop $inst]} {
    puts "eco_apply: removed flop [$inst getName] is on no chain"
    continue
  }
  set previous [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$previous eq "NULL" || $output eq "NULL"} { error "eco_apply.tcl: [$inst getName] is on no chain" }
  move_scan_path $output $previous

  # The flop lets go of its scan input at once, since the next removed flop on the same chain
  # may hand that net on again.
  attach [$inst findITerm SI] NULL
}

# REMOVED CELLS
set removed 0
foreach entry [patch_entries $patch remove] {
  set inst [find_object Inst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "POWER" && [[$iterm getNet] getSigType] ne "GROUND"} {
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}

# ADDED CELLS
set added {}
foreach entry [patch_entries $patch add] {
  # The database keeps the brackets of flattened names escaped, as the netlist reader wrote
  # them, and a new name must follow suit or later readers of the DEF take it for a bus bit.
  set name [lindex $entry 0]
  if {![string match {*\\*} $name]} { set name [string map {[ \\[ ] \\]} $name] }
  set master [$db findMaster [lindex $entry 1]]
  if {$master eq "NULL"} { error "eco_apply.tcl: no master [lindex $entry 1] for $name" }
  if {[$block findInst $name] ne "NULL"} { error "eco_apply.tcl: instance $name exists already" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} [lrange $entry 2 end] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_apply.tcl: $name has no pin $pin" }
    attach $iterm [find_object Net $net_name]
  }
  lappend added $inst
}

# REWIRED PINS
foreach entry [patch_entries $patch connect] {
  lassign $entry inst_name pin net_name
  set iterm [[find_object Inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco_apply.tcl: $inst_name has no pin $pin" }
  attach $iterm [find_object Net $net_name]
}

# FIRST PLACES
# Each new cell starts at the centre of the placed cells it shares a net with, leaving out the
# clock, the scan enable and other wide nets. Cells that meet only new cells take their places
# from those in later passes.
set die [$block getDieArea]
set wide_net 24
set unplaced $added
for {set pass 0} {$pass < 8 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $wide_net} { continue }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} { continue }
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} { break }
  set unplaced $waiting
}
foreach inst $unplaced {
  puts "eco_apply: [$inst getName] meets no placed cell and starts at the core centre"
  set core [$block getCoreArea]
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

# SCAN TWINS
# As scan_swap.tcl does at the floorplan, each new DFFHQN becomes the SDFH of the same size and
# flavour under the same name. Flops named in SCAN_EXCLUDE (synchronizers) stay plain and off the
# chains, as at the floorplan.
set new_flops {}
set plain_flops {}
foreach entry [patch_entries $patch new_flop] {
  set inst [find_object Inst [lindex $entry 0]]
  set name [$inst getName]
  set plain 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} { set plain 1 }
  }
  if {$plain} {
    lappend plain_flops $inst
    continue
  }
  regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} { error "eco_apply.tcl: no scan twin for [[$inst getMaster] getName]" }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  if {[dict get $nets QN] eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_scan]
    touch $net
    [$inst findITerm QN] connect $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend new_flops $inst
}

# CLOCK AND SCAN ENABLE OF THE NEW FLOPS
# A new flop joins the leaf of the nearest old flop that is clocked from the same net with no
# clock gate between, and that flop's scan enable branch.
set old_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [lsearch -exact $new_flops $inst] < 0} {
    lappend old_flops [list $inst [clock_path [$inst findITerm CLK]]]
  }
}
set leaf_flops [dict create]
foreach inst [concat $new_flops $plain_flops] {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} { error "eco_apply.tcl: new flop [$inst getName] has no clock" }
  set root [$clock getName]
  set nearest ""
  foreach entry $old_flops {
    lassign $entry flop path
    if {![dict exists $path $root] || [dict get $path $root]} { continue }
    set distance [manhattan $inst $flop]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} { error "eco_apply.tcl: no ungated leaf of $root for [$inst getName]" }
  dict lappend leaf_flops [[$nearest findITerm CLK] getNet] $inst
  if {[is_scan_flop $inst]} { attach [$inst findITerm SE] [[$nearest findITerm SE] getNet] }
  puts [format "eco_apply: %s beside %s (%.1f um)" [$inst getName] [$nearest getName] \
    [ord::dbu_to_microns $nearest_distance]]
}

# LEAF BUFFERS OF THE NEW FLOPS
# Hung on an old leaf net, the new flops would load its buffer and delay every old flop on it.
# Each group of at most 12 new flops near one leaf gets a copy of that leaf's buffer, so that
# they are clocked at the depth of that leaf. The copies are not hung on the leaf's own branch
# net, whose load they would treble (below).
set leaf_group 12
set leaf_count 0
set branch_leaves [dict create]
dict for {leaf flops} $leaf_flops {
  set driver ""
  foreach candidate [$leaf getITerms] {
    if {[$candidate isOutputSignal]} { set driver $candidate }
  }
  if {$driver eq "" || ![is_repeater [$driver getInst]]} { error "eco_apply.tcl: leaf [$leaf getName] has no buffer" }
  set leaf_buffer [$driver getInst]
  set branch [[$leaf_buffer findITerm A] getNet]
  set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  for {set first 0} {$first < [llength $flops]} {incr first $leaf_group} {
    set group [lrange $flops $first [expr {$first + $leaf_group - 1}]]
    incr leaf_count
    set net [odb::dbNet_create $block eco1_clk_$leaf_count]
    $net setSigType CLOCK
    touch $net
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] eco1_clkbuf_$leaf_count]
    dict lappend branch_leaves [$branch getName] $buffer
    attach [$buffer findITerm Y] $net
    set xs {}
    set ys {}
    foreach inst $group {
      attach [$inst findITerm CLK] $net
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    puts "eco_apply: eco1_clkbuf_$leaf_count [[$leaf_buffer getMaster] getName] below [$branch getName] for [llength $group] new flops"
  }
}

# BRANCH BUFFERS OF THE NEW LEAVES
# The new leaf buffers of one branch would load that branch's buffer up to four times over and
# clock every old flop below it later (by up to 50 ps at SS, which broke the skew across the
# slice boundaries). Each branch's new leaves get copies of the branch buffer instead, fed from
# the branch buffer's own input net, each driving no more leaves than the branch had, so that
# the new flops sit as deep in the tree as the old ones and no release branch gains a load.
set branch_count 0
dict for {name leaves} $branch_leaves {
  set branch [$block findNet $name]
  set driver ""
  set fanout 0
  foreach iterm [$branch getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { incr fanout }
  }
  if {$driver eq "" || ![is_repeater [$driver getInst]] || $fanout < 1} {
    error "eco_apply.tcl: branch $name has no buffer to copy"
  }
  set branch_buffer [$driver getInst]
  set trunk [[$branch_buffer findITerm A] getNet]
  # A branch buffer fed by a chain of single buffers is copied with its chain, since a weak
  # buffer of the chain would be loaded by each copy (a BUFx3 with four BUFx6f loads clocked a
  # whole branch 38 ps later). The copies then hang on the first net with other loads.
  set chain {}
  while {1} {
    set loads 0
    set upper ""
    foreach iterm [$trunk getITerms] {
      if {[$iterm isOutputSignal]} { set upper [$iterm getInst] } else { incr loads }
    }
    if {$loads != 1 || $upper eq "" || ![is_repeater $upper]} { break }
    set chain [linsert $chain 0 $upper]
    set trunk [[$upper findITerm A] getNet]
  }
  set leaves [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $leaves]
  for {set first 0} {$first < [llength $leaves]} {incr first $fanout} {
    set group [lrange $leaves $first [expr {$first + $fanout - 1}]]
    incr branch_count
    set feed $trunk
    set level 0
    foreach upper $chain {
      incr level
      set net [odb::dbNet_create $block eco1_clkt_${branch_count}_$level]
      $net setSigType CLOCK
      touch $net
      set buffer [odb::dbInst_create $block [$upper getMaster] eco1_clktrunk_${branch_count}_$level]
      attach [$buffer findITerm A] $feed
      attach [$buffer findITerm Y] $net
      lassign [$upper getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      puts "eco_apply: eco1_clktrunk_${branch_count}_$level [[$upper getMaster] getName] on [$feed getName] beside [$upper getName]"
      set feed $net
    }
    set net [odb::dbNet_create $block eco1_clkb_$branch_count]
    $net setSigType CLOCK
    touch $net
    set buffer [odb::dbInst_create $block [$branch_buffer getMaster] eco1_clkbranch_$branch_count]
    attach [$buffer findITerm A] $feed
    attach [$buffer findITerm Y] $net
    set xs {}
    set ys {}
    foreach leaf $group {
      attach [$leaf findITerm A] $net
      lassign [$leaf getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    puts "eco_apply: eco1_clkbranch_$branch_count [[$branch_buffer getMaster] getName] on [$feed getName] beside $name for [llength $group] new leaves"
  }
}

# STITCH
# A clk flop joins chain 16 west of the die centre and 17 east of it, and a pclk flop chain 18,
# each right after the nearest flop of that chain.
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set chains [dict create]
foreach bit $::eco_chains {
  dict set chains $bit [trace_chain $block $bit]
}
foreach inst $new_flops {
  set path [clock_path [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  if {[dict exists $path clk]} {
    set bit [expr {$x < $die_centre ? 16 : 17}]
  } elseif {[dict exists $path pclk]} {
    set bit 18
  } else {
    error "eco_apply.tcl: [$inst getName] is clocked by neither clk nor pclk"
  }
  set after ""
  foreach flop [dict get $chains $bit] {
    set distance [manhattan $inst $flop]
    if {$after eq "" || $distance < $after_distance} {
      set after $flop
      set after_distance $distance
    }
  }
  set previous [[$after findITerm QN] getNet]
  move_scan_path $previous [[$inst findITerm QN] getNet]
  attach [$inst findITerm SI] $previous
  dict lappend chains $bit $inst
  puts "eco_apply: [$inst getName] on chain $bit after [$after getName]"
}

# NETS LEFT EMPTY
set emptied 0
set undriven {}
set changed {}
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
    continue
  }
  if {[net_pins $net] ne [dict get $::touched $name]} { lappend changed $name }
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers }
  }
  if {$drivers != 1} { lappend undriven "$name ($drivers drivers)" }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == $drivers} {
    puts "eco_apply: net $name drives nothing"
  }
}
if {[llength $undriven] > 0} {
  error "eco_apply.tcl: [llength $undriven] nets without exactly one driver: [lrange $undriven 0 19]"
}

# CHECKS
set lengths [check_chains $block]
puts "eco_apply: chains [join [lmap bit $::eco_chains length $lengths_before {format "%s %d" $bit $length}] {, }] before"
puts "eco_apply: chains [join [lmap {bit length} $lengths {format "%s %d" $bit $length}] {, }] after"
puts "eco_apply: $removed cells removed, [llength $added] added ([llength $new_flops] scan flops, [llength $plain_flops] plain), $emptied nets left empty and deleted"

set handle [open $results/eco_1_nets.txt w]
puts $handle [join [lsort $changed] "\n"]
close $handle
puts "eco_apply: [llength $changed] nets changed"

write_db $results/eco_1_patched.odb
