# NAMES
# Names in a patch may be written with or without the database's escaped brackets.
proc plain {name} { string map {\\ ""} $name }

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  return NULL
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  return NULL
}

# PLACES
proc to_um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc inst_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A pin of a block stands at its own shape, a cell's at the cell's centre.
proc pin_point {iterm} {
  if {![[[$iterm getInst] getMaster] isBlock]} { return [inst_point [$iterm getInst]] }
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SPARES
proc is_tie_net {net} { expr {$net ne "NULL" && [string match spare_g*_tie*_net [$net getName]]} }

# A spare is free while every input sits on its group's ties and its output is open.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} { return 0 }
    } elseif {![is_tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

# Free spares of each type of the plan, by name
proc free_spares {block type_masters} {
  set free [dict create]
  dict for {type master} $type_masters { dict set free $type {} }
  foreach inst [$block getInsts] {
    if {![regexp {^spare_g\d{3}_(\w+)$} [$inst getName] -> type] || ![dict exists $type_masters $type]} { continue }
    if {[[$inst getMaster] getName] ne [dict get $type_masters $type]} {
      error "eco3_spares.tcl: [$inst getName] is a [[$inst getMaster] getName], where the plan has [dict get $type_masters $type]"
    }
    if {[is_free $inst]} { dict lappend free $type $inst }
  }
  dict map {type spares} $free { lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares }
}

# The free spare of a type nearest a point, which is then taken
set ::taken [dict create]
proc take_spare {type point} {
  set best ""
  foreach spare [dict get $::free $type] {
    if {[dict exists $::taken $spare]} { continue }
    set gap [distance $point [inst_point $spare]]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $spare] }
  }
  if {$best eq ""} { error "eco3_spares.tcl: no free $type spare left" }
  dict set ::taken [lindex $best 1] 1
  return [lindex $best 1]
}

# CONNECTIONS
# Spares and their tie nets are dont_touch, so each object loses the flag while it is edited
# and gets it back afterwards. A net counts as changed when its pins at the end differ from those
# it had when first touched.
set ::touched [dict create]
set ::locked {}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc touch {net} {
  if {![dict exists $::touched [$net getName]]} { dict set ::touched [$net getName] [net_pins $net] }
}

proc unlock {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::locked $object
  }
}

proc relock {} {
  foreach object $::locked { $object setDoNotTouch 1 }
  set ::locked {}
}

proc attach {iterm net} {
  unlock [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    unlock $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    touch $net
    unlock $net
    $iterm connect $net
  }
}

proc new_net {prefix} {
  set block [ord::get_db_block]
  for {set number 1} {[$block findNet ${prefix}_$number] ne "NULL"} {incr number} {}
  set net [odb::dbNet_create $block ${prefix}_$number]
  touch $net
  return $net
}

proc changed_nets {} {
  set changed {}
  dict for {name pins} $::touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [net_pins $net] ne $pins} { lappend changed $name }
  }
  lsort $changed
}

# Every touched net must end with exactly one driver. A new net that drives nothing is told.
proc check_drivers {} {
  set faults {}
  dict for {name pins} $::touched {
    set net [[ord::get_db_block] findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers != 1} { lappend faults "$name ($drivers drivers)" }
    if {$loads == 0 && ![is_tie_net $net]} { puts "eco3_spares: net $name drives nothing" }
  }
  if {[llength $faults] > 0} { error "eco3_spares.tcl: [llength $faults] nets without exactly one driver: [lrange $faults 0 19]" }
}

# The clock net of every flop, to tell the release flops whose clock changed
proc clock_nets {block} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [string match spare_* [$inst getName]]} { continue }
    set net [$iterm getNet]
    dict set nets [$inst getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}

# CHAINS
# Every scan flop of the release and every used spare flop lies on exactly one of the top's
# chains, and no free spare flop on any. Returns each chain with its length.
proc check_eco3_chains {block} {
  set seen [dict create]
  set lengths {}
  foreach bit $::eco_chains {
    set flops [trace_chain $block $bit]
    foreach inst $flops { dict incr seen [$inst getName] }
    lappend lengths "$bit [llength $flops]"
  }
  set faults {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} { continue }
    set name [$inst getName]
    set count [expr {[dict exists $seen $name] ? [dict get $seen $name] : 0}]
    set spare [string match spare_* $name]
    if {$spare && [is_tie_net [[$inst findITerm CLK] getNet]]} {
      if {$count > 0} { lappend faults "free spare $name on a chain" }
    } elseif {$count != 1} {
      lappend faults "$name on $count chains"
    }
  }
  if {[llength $faults] > 0} { error "eco3_spares.tcl: [llength $faults] chain faults: [lrange $faults 0 9]" }
  return $lengths
}
