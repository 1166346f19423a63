# SCAN STITCH
# The scan flops are cut into SCAN_CHAINS bands of equal count from west to east. Each chain
# climbs the west half of its band and comes down the east half, so both of its ends lie near
# the pins on the south edge.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch.tcl: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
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

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 2]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net $block $inst]
  }

  # The RTL ties the scan output low; the tie cell goes once the port is taken over.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set drivers [$old getITerms]
    if {[llength $drivers] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [[lindex $drivers 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $previous
  puts "scan_stitch: chain $chain has [llength $order] flops"
}
