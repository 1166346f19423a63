# SCAN STITCH
# The scan flops are cut into SCAN_CHAINS bands of equal count from west to east. Each chain
# climbs the west half of its band and comes down the east half, so both of its ends lie near
# the pins on the south edge.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Every switching port needs a buffer of its own. The ports were buffered before the chains
# existed, so a scan input may already have a buffer that drives nothing, and a scan output has none.
# New names carry no brackets, which the parasitics of sign-off would not match.
proc plain {name} {
  return [string map {[ _ ] {}} $name]
}

proc new_port_buffer {block name} {
  set bterm [$block findBTerm $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] [plain $name]_buffer]
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [[$bterm getBBox] xMin] [expr {[[$block getCoreArea] yMin] + $dbu}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan_input {block name} {
  set bterm [$block findBTerm $name]
  set outer [$bterm getNet]
  if {$outer eq "NULL"} {
    set outer [odb::dbNet_create $block [plain $name]]
    $bterm connect $outer
  }
  foreach iterm [$outer getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set inner [[$inst findITerm Y] getNet]
      if {$inner ne "NULL"} { return $inner }
    }
  }
  set buffer [new_port_buffer $block $name]
  set inner [odb::dbNet_create $block [plain $name]_buffered]
  [$buffer findITerm A] connect $outer
  [$buffer findITerm Y] connect $inner
  return $inner
}

proc scan_output {block name inner} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    # The RTL ties the scan output low; the tie cell goes with its net.
    set drivers [$old getITerms]
    if {[llength $drivers] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [[lindex $drivers 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
  }
  set outer [odb::dbNet_create $block [plain $name]_port]
  $bterm connect $outer
  set buffer [new_port_buffer $block $name]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $outer
}

proc flop_output {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [plain [$inst getName]]_scan]
    $iterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set count [llength $flops]
if {$count < $chains} { error "scan_stitch.tcl: $count scan flops for $chains chains" }
set flops [lsort -integer -index 0 $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set band [lrange $flops $first $last]
  set middle [lindex $band [expr {[llength $band] / 2}] 0]
  set up {}
  set down {}
  foreach flop $band {
    if {[lindex $flop 0] < $middle} { lappend up $flop } else { lappend down $flop }
  }
  set order [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]]

  set previous [scan_input $block "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 2]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [flop_output $block $inst]
  }
  scan_output $block "scan_out\[$chain\]" $previous
  puts "scan_stitch: chain $chain has [llength $order] flops"
}
