# TOP SCAN STITCH
# The top's own scan flops make three chains: 16 and 17 on clk, west and east of the die centre,
# and 18 on pclk. Each chain runs out along the south half of its flops and back along the north
# half, so both ends lie near its pins on the west or east edge. The slice chains pass through
# the top in the RTL and are not touched here.
set block [ord::get_db_block]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "top_scan_stitch.tcl: no port $name" }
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

# Follows a clock pin back through clock gates and buffers to the port that drives it.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# FLOPS BY CLOCK
set groups [dict create 16 {} 17 {} 18 {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  switch -- $clock {
    clk { set chain [expr {$x < $die_centre ? 16 : 17}] }
    pclk { set chain 18 }
    default { error "top_scan_stitch.tcl: [$inst getName] is clocked by '$clock'" }
  }
  dict lappend groups $chain [list $x $y $inst]
}

# CHAINS
dict for {chain flops} $groups {
  if {[llength $flops] == 0} { error "top_scan_stitch.tcl: chain $chain has no flops" }
  set ys [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set south {}
  set north {}
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} { lappend south $flop } else { lappend north $flop }
  }
  if {$chain == 16} {
    set order [concat [lsort -integer -index 0 $south] [lsort -integer -decreasing -index 0 $north]]
  } else {
    set order [concat [lsort -integer -decreasing -index 0 $south] [lsort -integer -index 0 $north]]
  }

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
  puts "top_scan_stitch: chain $chain has [llength $order] flops"
}
