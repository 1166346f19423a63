source [file join [file dirname [info script]] eco_load.tcl]

set changed [dict create]
foreach name [read_names $results/eco_2_nets.txt] { dict set changed $name 1 }

proc new_cell_nets {block base} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
    }
  }
  return $nets
}

proc destroy_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# GLOBAL ROUTE OF THE CHANGED NETS
global_route -start_incremental
set destroyed [destroy_wires $block [dict keys $changed]]
global_route -end_incremental
puts "eco_route: [dict size $changed] changed nets, $destroyed wires taken off"
estimate_parasitics -global_routing
report_slack "eco_route: before repair"

# REPAIR ON THE NEW LOGIC
# Release cells and every net that the patch left alone are dont_touch, so repair sizes and
# buffers only the new cells and the changed nets.
proc repair_eco {block base changed} {
  set untouched {}
  foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend untouched $inst
    }
  }
  set open_nets [dict merge $changed [new_cell_nets $block $base]]
  foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend untouched $net
    }
  }
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental

  # Repair legalizes its own buffers as it goes, so the release cells are held from here on.
  set held [hold_base_cells $block $base]
  repair_design
  repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
  detailed_placement
  release_cells $held
  global_route -end_incremental
  foreach object $untouched { $object setDoNotTouch 0 }
  puts "eco_route: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
}

# DETAILED ROUTE
# An ECO's route can stop on a pin without an access point (DRT-1231) on a net that was not
# touched. The wires of that pin's nets are then taken off too and the route is run again.
proc route_eco {block results} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route -output_drc $results/eco_route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
      return
    }
    puts "eco_route: detailed route stopped: $message"
    set nets {}
    foreach word [regexp -all -inline {[^\s'"()]+} $message] {
      set parts [split $word /]
      if {[llength $parts] < 2} { continue }
      set inst [$block findInst [join [lrange $parts 0 end-1] /]]
      if {$inst eq "NULL"} { continue }
      set iterm [$inst findITerm [lindex $parts end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    if {[llength $nets] == 0} { error "eco_route.tcl: detailed route failed: $message" }
    global_route -start_incremental
    destroy_wires $block $nets
    global_route -end_incremental
    puts "eco_route: wires of [join [lsort -unique $nets] {, }] taken off for another route"
  }
  error "eco_route.tcl: detailed route failed three times"
}

# Routes the nets of new cells, then puts diodes in with the release cells held and routes
# their nets again, until the antenna check passes.
proc route_with_antennas {block base results} {
  destroy_wires $block [dict keys [new_cell_nets $block $base]]
  route_eco $block $results
  set rounds 0
  while {[check_antennas] && $rounds < 5} {
    set cells_before [llength [$block getInsts]]
    global_route -start_incremental
    set held [hold_base_cells $block $base]
    repair_antennas
    detailed_placement
    release_cells $held
    global_route -end_incremental
    destroy_wires $block [dict keys [new_cell_nets $block $base]]
    route_eco $block $results
    incr rounds
    puts "eco_route: antenna round $rounds added [expr {[llength [$block getInsts]] - $cells_before}] cells"
  }
}

# Worst setup and hold slack over the pins of new cells and changed nets
proc eco_slack {block base changed} {
  set pins {}
  foreach name [dict keys [dict merge $changed [new_cell_nets $block $base]]] {
    lappend pins {*}[get_pins -of_objects [get_nets -quiet $name] -quiet]
  }
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {[string is double -strict $max] && $max < $setup} { set setup $max }
    if {[string is double -strict $min] && $min < $hold} { set hold $min }
  }
  return [list $setup $hold]
}

# CLOCK OF THE NEW FLOPS
# The new flops hang on copies of the tree's buffers, placed where the new flops are, which can
# be far from the buffers that were copied. The copies on the clock path of the latest new flop
# are sized up, one move at a time, until no new flop is clocked later than the latest release
# flop at the slow corner or no move makes the latest new flop earlier. The aim is that the ECO
# widens no clock spread of the top (the skew across each slice boundary is judged on these
# arrivals). The stop is not a check: the targets check judges the result on sign-off's netlist.
# Arrivals are in the libraries' unit, ps.
proc clock_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL" || $pin eq ""} { error "eco_route.tcl: no clock pin on [$inst getName]" }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e20} { error "eco_route.tcl: [$inst getName] is not clocked" }
  return $arrival
}

proc latest {insts} {
  set worst ""
  set worst_arrival -1e30
  foreach inst $insts {
    set arrival [clock_arrival $inst]
    if {$arrival > $worst_arrival} {
      set worst $inst
      set worst_arrival $arrival
    }
  }
  return [list $worst $worst_arrival]
}

proc set_masters {buffers masters} {
  foreach buffer $buffers master $masters { replace_cell [$buffer getName] $master }
}

proc balance_eco_clock {block base} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
  set old_flops {}
  set new_flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^S?DF} [[$inst getMaster] getName]]} { continue }
    if {[dict exists $base [$inst getName]]} { lappend old_flops $inst } else { lappend new_flops $inst }
  }
  if {[llength $new_flops] == 0} { return }
  set target [lindex [latest $old_flops] 1]
  lassign [latest $new_flops] worst arrival
  puts [format "eco_route: clock of the new flops: latest %.1f ps at %s, latest release flop %.1f ps" \
    $arrival [$worst getName] $target]
  set steps 0
  while {$arrival > $target && $steps < 40} {
    # The new buffers on the latest flop's clock path
    set path {}
    set net [[$worst findITerm CLK] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [dict exists $base [$driver getName]] || ![regexp {^BUFx} [[$driver getMaster] getName]]} { break }
      lappend path $driver
      set net [[$driver findITerm A] getNet]
    }
    # Each buffer of the path, alone or with the new buffers that share its input net, is tried
    # at every larger size, and the move that makes the latest new flop earliest is kept. A
    # larger buffer loads its input net more, so neither one step nor one buffer alone always helps.
    set best ""
    set best_arrival $arrival
    foreach buffer $path {
      set siblings {}
      foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        set other [$iterm getInst]
        if {![$iterm isOutputSignal] && ![dict exists $base [$other getName]] && [regexp {^BUFx} [[$other getMaster] getName]]} {
          lappend siblings $other
        }
      }
      foreach group [lsort -unique [list [list $buffer] $siblings]] {
        set masters [lmap cell $group {[$cell getMaster] getName}]
        regexp {^(BUFx[0-9]+f?)_(.*)$} [[$buffer getMaster] getName] -> size suffix
        set index [lsearch -exact $sizes $size]
        if {$index < 0} { continue }
        foreach larger [lrange $sizes [expr {$index + 1}] end] {
          set_masters $group [lrepeat [llength $group] ${larger}_$suffix]
          set trial [lindex [latest $new_flops] 1]
          if {$trial < $best_arrival - 0.5} {
            set best [list $group ${larger}_$suffix]
            set best_arrival $trial
          }
          set_masters $group $masters
        }
      }
    }
    if {$best eq ""} { break }
    lassign $best group master
    set_masters $group [lrepeat [llength $group] $master]
    lassign [latest $new_flops] worst arrival
    incr steps
    puts [format "eco_route: %s to %s, latest new flop %.1f ps" [join [lmap cell $group {$cell getName}] ", "] $master $arrival]
  }
  puts [format "eco_route: clock of the new flops after %d steps: latest %.1f ps, target %.1f ps" \
    $steps $arrival $target]
}

balance_eco_clock $block $base
repair_eco $block $base $changed
estimate_parasitics -global_routing
report_slack "eco_route: after repair"
route_with_antennas $block $base $results

# TIMING AFTER THE ROUTE
# The new logic is judged on extracted wires. Where it still misses, repair runs again on those
# parasitics and the new nets are routed once more.
for {set round 1} {1} {incr round} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/eco_3_routed.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/eco_3_routed.spef
  }
  lassign [eco_slack $block $base $changed] setup hold
  puts [format "eco_route: routed round %d, new logic setup %.1f hold %.1f" $round $setup $hold]
  report_slack "eco_route: routed round $round"
  if {($setup >= 0 && $hold >= 0) || $round > 2} { break }
  repair_eco $block $base $changed
  route_with_antennas $block $base $results
}
check_antennas -report_file $results/eco_antennas.log
if {$setup < 0 || $hold < 0} {
  write_db $results/eco_3_routed_missed.odb
  error "eco_route.tcl: the new logic misses timing after $round rounds (eco_3_routed_missed.odb)"
}
set reroute [dict merge $changed [new_cell_nets $block $base]]

# UNROUTED NETS
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted] > 0} {
  error "eco_route.tcl: [llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
}

set handle [open $results/eco_3_nets.txt w]
puts $handle [join [lsort [dict keys $reroute]] "\n"]
close $handle
puts "eco_route: [dict size $reroute] nets routed again"

write_db $results/eco_3_routed.odb
