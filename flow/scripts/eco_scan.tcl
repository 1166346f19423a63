# SCAN AND CLOCK PATHS
# The top's chains 16 and 17 shift on clk and 18 on pclk. Repair put buffers on the scan paths,
# so a stage is followed from a flop's QN through buffers and inverters to the next SI pin or
# to the chain's scan_out port.
set ::eco_chains {16 17 18}

proc is_bterm {object} { string match *dbBTerm* $object }

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# 1 if a net carries the scan path alone
proc scan_only {net {depth 0}} {
  if {$depth > 16} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} { continue }
    if {[is_repeater $inst]} {
      set output [repeater_output $inst]
      if {$output ne "NULL" && [scan_only $output [expr {$depth + 1}]]} { continue }
    }
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} { return 0 }
  }
  return 1
}

# The load of a net that carries the scan path on, and the SI pin or scan_out port it reaches.
# A repeater that also drives the function is passed by, so that moving the load moves the scan
# path alone.
proc next_stage {net {depth 0}} {
  if {$depth > 16} { return {} }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list $bterm $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} { return [list $iterm $iterm] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} { continue }
    set output [repeater_output $inst]
    if {$output eq "NULL"} { continue }
    set found [next_stage $output [expr {$depth + 1}]]
    if {$found eq ""} { continue }
    if {[scan_only $output]} { return [list $iterm [lindex $found 1]] }
    return $found
  }
  return {}
}

# Scan flops of a chain from scan_in to scan_out
proc trace_chain {block bit} {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set flops {}
  while {1} {
    if {$net eq "NULL"} { error "chain $bit is open after [llength $flops] flops" }
    set found [next_stage $net]
    if {$found eq ""} { error "chain $bit stops at net [$net getName] after [llength $flops] flops" }
    set end [lindex $found 1]
    if {[is_bterm $end]} {
      if {[$end getName] ne "scan_out\[$bit\]"} {
        error "chain $bit ends on [$end getName] after [llength $flops] flops"
      }
      return $flops
    }
    set inst [$end getInst]
    if {[lsearch -exact $flops $inst] >= 0} { error "chain $bit loops at [$inst getName]" }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

# Every top scan flop must lie on exactly one of the top's chains.
proc check_chains {block} {
  set seen [dict create]
  set lengths {}
  foreach bit $::eco_chains {
    set flops [trace_chain $block $bit]
    foreach inst $flops { dict incr seen [$inst getName] }
    lappend lengths $bit [llength $flops]
  }
  set missing {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $seen [$inst getName]]} { lappend missing [$inst getName] }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] scan flops on no chain: [lrange $missing 0 9]"
  }
  dict for {name count} $seen {
    if {$count > 1} { error "scan flop $name lies on $count chains" }
  }
  return $lengths
}

# Clock nets from a flop's clock pin up to the port, each with 1 if a clock gate lies between it
# and the flop
proc clock_path {iterm} {
  set path {}
  set gated 0
  for {set depth 0} {$depth < 24} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return $path }
    lappend path [$net getName] $gated
    if {[llength [$net getBTerms]] > 0} { return $path }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return $path }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set iterm [$inst findITerm A]
    } else {
      return $path
    }
  }
  return $path
}

proc manhattan {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] u v
  expr {abs($x - $u) + abs($y - $v)}
}
