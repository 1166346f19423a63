source [file join [file dirname [info script]] eco_scan.tcl]
source [file join [file dirname [info script]] eco3_spares.tcl]

# PATCH AND PLAN
# The placer's Tcl starts with an empty auto_path, so tcllib is looked up where tclsh finds it.
if {[catch {package require json}]} {
  lappend auto_path {*}[exec tclsh << {puts $auto_path}]
  package require json
}
proc read_json {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[catch {json::json2dict $text} value]} { error "eco3_map.tcl: $file is not JSON ($value)" }
  return $value
}
set patch [read_json $::env(ECO3_PATCH)]
# Release 1.4 runs this stage on release 1.3's top, whose own new nets keep their eco3_ names.
set net_prefix eco3
if {[info exists ::env(ECO_NET_PREFIX)]} { set net_prefix $::env(ECO_NET_PREFIX) }
set plans [dict get [read_json $::env(SPARE_PLAN)] levels]
if {![dict exists $plans pacer]} { error "eco3_map.tcl: the spare plan has no level pacer" }
set plan [dict get $plans pacer]
set bound_um [dict get $plan bound_um]
set type_masters [dict create]
foreach entry [dict get $plan group] { dict set type_masters [dict get $entry name] [dict get $entry master] }

# LIBRARIES AND DESIGN
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(ECO_RESULTS)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] top_layer_rc.tcl]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# RELEASE CELLS
# Every cell with its master and place, fill included, which the route step holds the layout to.
# The names without fill are the release cells of eco_load.tcl.
set handle [open $results/eco3_0_cells.txt w]
set base_handle [open $results/eco_base_cells.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $handle [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$master getType] ne "CORE_SPACER"} { puts $base_handle [$inst getName] }
}
close $handle
close $base_handle

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "%s %s setup %.1f hold %.1f" $label $corner [worst_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
}

set clocks_before [clock_nets $block]
proc clock_changed_flops {} {
  set flops {}
  dict for {name net} [clock_nets [ord::get_db_block]] {
    if {[dict get $::clocks_before $name] ne $net} { lappend flops $name }
  }
  return $flops
}

# SPARES
# Spares that an earlier release connected are listed, so that the check can tell them from
# spares that this stage connected by mistake.
set free [free_spares $block $type_masters]
dict for {type spares} $free {
  puts "eco3_map: [llength $spares] free $type spares"
}
set handle [open $results/spares_taken.txt w]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g\d{3}_(\w+)$} [$inst getName] -> type] || [string match tie* $type]} { continue }
  if {![is_free $inst]} { puts $handle [$inst getName] }
}
close $handle

# CHECK THE PATCH
# Every fault is listed before the step stops.
set faults {}
proc fault {text} { lappend ::faults $text }

# The patch writer may add an about line, counts of each type, a cell's master and the net a
# rewired pin was on. These are held to the patch itself and to the design.
foreach key [dict keys $patch] {
  if {$key ni {about cells rewire counts weights}} { fault "unknown key $key" }
}
set cells {}
set rewires {}
if {[dict exists $patch cells]} { set cells [dict get $patch cells] }
if {[dict exists $patch rewire]} { set rewires [dict get $patch rewire] }
if {[llength $cells] + [llength $rewires] == 0} { fault "the patch changes nothing" }

set new_nets [dict create]
proc check_net {name where} {
  if {[find_net $name] ne "NULL"} {
    set net [find_net $name]
    if {[$net getSigType] in {POWER GROUND}} { fault "$where: $name is a supply net" }
    if {[string match spare_g*_net $name]} { fault "$where: $name is a spare tie net" }
    return
  }
  if {[string match ${::net_prefix}_* $name]} {
    dict set ::new_nets $name 1
    return
  }
  fault "$where: no net $name, and a new net must be named ${::net_prefix}_*"
}

set names [dict create]
set cell_list {}
foreach cell $cells {
  if {![dict exists $cell name] || ![dict exists $cell type]} {
    fault "a cell without name or type: $cell"
    continue
  }
  set name [dict get $cell name]
  foreach key [dict keys $cell] {
    if {$key ni {name type master pins clock_register}} { fault "cell $name: unknown key $key" }
  }
  set type [dict get $cell type]
  if {[dict exists $names $name]} { fault "cell $name is named twice" }
  dict set names $name 1
  if {![dict exists $type_masters $type]} {
    fault "cell $name: type $type is no spare of the plan"
    continue
  }
  set master [$db findMaster [dict get $type_masters $type]]
  if {[dict exists $cell master] && [dict get $cell master] ne [$master getName]} {
    fault "cell $name: master [dict get $cell master], where the plan's $type is [$master getName]"
  }
  set pins {}
  if {[dict exists $cell pins]} { set pins [dict get $cell pins] }
  dict for {pin net} $pins {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
      fault "cell $name: [$master getName] has no pin $pin"
      continue
    }
    if {$type eq "flop" && $pin in {CLK SI SE}} { fault "cell $name: $pin of a flop is the stage's to connect" }
    check_net $net "cell $name pin $pin"
  }
  set register ""
  if {$type eq "flop"} {
    if {![dict exists $cell clock_register]} {
      fault "cell $name: a flop needs a clock_register"
    } else {
      set register [find_inst [dict get $cell clock_register]]
      if {$register eq "NULL" || [$register findITerm CLK] eq "NULL"} {
        fault "cell $name: no register [dict get $cell clock_register]"
        set register ""
      } elseif {[lindex [clock_path [$register findITerm CLK]] end-1] ni {clk pclk}} {
        fault "cell $name: [$register getName] is clocked by neither clk nor pclk"
        set register ""
      }
    }
  } elseif {[dict exists $cell clock_register]} {
    fault "cell $name: only a flop takes a clock_register"
  }
  lappend cell_list [dict create name $name type $type master $master pins $pins register $register]
}

set rewire_list {}
foreach rewire $rewires {
  if {![dict exists $rewire instance] || ![dict exists $rewire pin] || ![dict exists $rewire net]} {
    fault "a rewire without instance, pin or net: $rewire"
    continue
  }
  set inst [find_inst [dict get $rewire instance]]
  set pin [dict get $rewire pin]
  if {$inst eq "NULL"} {
    fault "rewire: no instance [dict get $rewire instance]"
    continue
  }
  if {[string match spare_* [$inst getName]]} { fault "rewire: [$inst getName] is a spare, which only a patch cell takes" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    fault "rewire: [$inst getName] has no input $pin"
    continue
  }
  check_net [dict get $rewire net] "rewire [$inst getName]/$pin"
  if {[dict exists $rewire was] && ([$iterm getNet] eq "NULL" || [plain [[$iterm getNet] getName]] ne [plain [dict get $rewire was]])} {
    fault "rewire: [$inst getName]/$pin is not on [dict get $rewire was]"
  }
  lappend rewire_list [list $iterm [dict get $rewire net]]
}

# Cells of each type against the free spares, before any clock spares are counted
set wanted [dict create]
foreach cell $cell_list { dict incr wanted [dict get $cell type] }
if {[dict exists $patch counts]} {
  dict for {type count} [dict get $patch counts] {
    set have [expr {[dict exists $wanted $type] ? [dict get $wanted $type] : 0}]
    if {$have != $count} { fault "counts give $count $type cells, the patch has $have" }
  }
}
dict for {type count} $wanted {
  set have [expr {[dict exists $free $type] ? [llength [dict get $free $type]] : 0}]
  if {$count > $have} { fault "[expr {$count - $have}] $type cells have no free spare ($count wanted, $have free)" }
}
if {[llength $faults] > 0} {
  foreach text $faults { puts "eco3_map: fault: $text" }
  error "eco3_map.tcl: [llength $faults] faults in the patch [file tail $::env(ECO3_PATCH)]"
}
puts "eco3_map: patch of [llength $cell_list] cells, [llength $rewire_list] rewired pins and [dict size $new_nets] new nets"

# TIMING BEFORE
# The release's extracted wires. A net whose pins change is then estimated again from its global
# route, and every other net keeps its extraction.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/eco3_0_release.spef
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/eco3_0_release.spef
}
source [file join [file dirname [info script]] eco2_boundary.tcl]
report_slack "eco3_map: before"
report_boundary "eco3_map: before"

# ANCHORS
# A cell's anchor is the centre of the release pins on its nets, the pins rewired onto them and,
# for a flop, its clock register. The clock, the scan enable and nets of more than 24 pins are left
# out unless nothing else is there. Cells that meet only other patch cells take the centre of
# theirs, and once all are mapped each anchor is taken again with the spares of its neighbours.
set wide_net 24
set rewired_onto [dict create]
foreach rewire $rewire_list {
  lassign $rewire iterm name
  dict lappend rewired_onto $name [pin_point $iterm]
}

proc release_points {name wide} {
  set points {}
  if {[dict exists $::rewired_onto $name]} { lappend points {*}[dict get $::rewired_onto $name] }
  set net [find_net $name]
  if {$net eq "NULL"} { return $points }
  if {!$wide && ([$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > $::wide_net)} {
    return $points
  }
  foreach iterm [$net getITerms] {
    if {[rewired_away $iterm]} { continue }
    lappend points [pin_point $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

set leaving [dict create]
foreach rewire $rewire_list { dict set leaving [lindex $rewire 0] 1 }
proc rewired_away {iterm} { dict exists $::leaving $iterm }

proc centre {points} {
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  list $x $y
}

set fixed_points [dict create]
foreach cell $cell_list {
  set points {}
  foreach wide {0 1} {
    dict for {pin name} [dict get $cell pins] { lappend points {*}[release_points $name $wide] }
    if {[dict get $cell register] ne ""} { lappend points [inst_point [dict get $cell register]] }
    if {[llength $points] > 0} { break }
  }
  dict set fixed_points [dict get $cell name] $points
}

# Patch cells sharing a net with each cell
set neighbours [dict create]
foreach cell $cell_list {
  set others {}
  foreach other $cell_list {
    if {$other eq $cell} { continue }
    foreach name [dict values [dict get $cell pins]] {
      if {$name in [dict values [dict get $other pins]]} { lappend others [dict get $other name] }
    }
  }
  dict set neighbours [dict get $cell name] [lsort -unique $others]
}

proc anchors {spots} {
  set anchors [dict create]
  dict for {name points} $::fixed_points {
    foreach other [dict get $::neighbours $name] {
      if {[dict exists $spots $other]} { lappend points [dict get $spots $other] }
    }
    if {[llength $points] > 0} { dict set anchors $name [centre $points] }
  }
  for {set pass 0} {$pass < 8 && [dict size $anchors] < [dict size $::fixed_points]} {incr pass} {
    dict for {name points} $::fixed_points {
      if {[dict exists $anchors $name]} { continue }
      set points [lmap other [dict get $::neighbours $name] {
        if {![dict exists $anchors $other]} { continue }
        dict get $anchors $other
      }]
      if {[llength $points] > 0} { dict set anchors $name [centre $points] }
    }
  }
  dict for {name points} $::fixed_points {
    if {![dict exists $anchors $name]} { error "eco3_map.tcl: cell $name meets no release pin, even through other cells" }
  }
  return $anchors
}

# ASSIGNMENT
# Per type, the cell that would lose most by missing its nearest free spare takes it first (the
# gap to its second choice), so that a cell does not take a spare that another needs more.
proc assign {anchors} {
  set mapping [dict create]
  set taken [dict create]
  set waiting [lmap cell $::cell_list {dict get $cell name}]
  set types [dict create]
  foreach cell $::cell_list { dict set types [dict get $cell name] [dict get $cell type] }
  while {[llength $waiting] > 0} {
    set best ""
    foreach name $waiting {
      set anchor [dict get $anchors $name]
      set first ""
      set second ""
      foreach spare [dict get $::free [dict get $types $name]] {
        if {[dict exists $taken $spare]} { continue }
        set distance [distance $anchor [inst_point $spare]]
        if {$first eq "" || $distance < [lindex $first 0]} {
          set second $first
          set first [list $distance $spare]
        } elseif {$second eq "" || $distance < [lindex $second 0]} {
          set second [list $distance $spare]
        }
      }
      if {$first eq ""} { error "eco3_map.tcl: cell $name of type [dict get $types $name] has no free spare left" }
      set regret [expr {$second eq "" ? 1e12 : [lindex $second 0] - [lindex $first 0]}]
      if {$best eq "" || $regret > [lindex $best 0]} { set best [list $regret $name [lindex $first 1]] }
    }
    lassign $best regret name spare
    dict set mapping $name $spare
    dict set taken $spare 1
    set waiting [lsearch -all -inline -not -exact $waiting $name]
  }
  return $mapping
}

set mapping [assign [anchors {}]]
set spots [dict map {name spare} $mapping {inst_point $spare}]
set anchors [anchors $spots]
set mapping [assign $anchors]

# WIRE LENGTH
# The assignment is then improved by moves to a free spare and swaps of two cells of one type,
# each kept when it shortens the patch's nets (half the perimeter of each net's box, with the
# release pins on it). A flop counts a net to its clock register too, whose leaf it takes.
set cell_nets [dict create]
set net_points [dict create]
foreach cell $cell_list {
  set name [dict get $cell name]
  set nets [lsort -unique [dict values [dict get $cell pins]]]
  foreach net $nets {
    if {![dict exists $net_points $net]} { dict set net_points $net [release_points $net 0] }
  }
  if {[dict get $cell register] ne ""} {
    lappend nets "clock:$name"
    dict set net_points "clock:$name" [list [inst_point [dict get $cell register]]]
  }
  dict set cell_nets $name $nets
}
set net_cells [dict create]
dict for {name nets} $cell_nets {
  foreach net $nets { dict lappend net_cells $net $name }
}

proc net_length {net mapping} {
  set points [dict get $::net_points $net]
  foreach name [dict get $::net_cells $net] { lappend points [inst_point [dict get $mapping $name]] }
  if {[llength $points] < 2} { return 0 }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# A net that the patch names under weights counts that many times, so that a cell on a
# release net with little slack sits near that net's driver.
set net_weights [dict create]
if {[dict exists $patch weights]} { set net_weights [dict get $patch weights] }

proc patch_length {names mapping} {
  set nets [lsort -unique [concat {*}[lmap name $names {dict get $::cell_nets $name}]]]
  tcl::mathop::+ 0 {*}[lmap net $nets {
    expr {[net_length $net $mapping] * ([dict exists $::net_weights $net] ? [dict get $::net_weights $net] : 1)}
  }]
}

set length_before [patch_length [dict keys $cell_nets] $mapping]
set types [dict create]
foreach cell $cell_list { dict set types [dict get $cell name] [dict get $cell type] }
for {set pass 1} {$pass <= 10} {incr pass} {
  set gained 0
  foreach cell $cell_list {
    set name [dict get $cell name]
    set type [dict get $types $name]
    set holders [dict create]
    dict for {other spare} $mapping { dict set holders $spare $other }
    set best ""
    foreach spare [dict get $free $type] {
      if {$spare eq [dict get $mapping $name]} { continue }
      set trial $mapping
      dict set trial $name $spare
      set moving [list $name]
      if {[dict exists $holders $spare]} {
        set other [dict get $holders $spare]
        dict set trial $other [dict get $mapping $name]
        lappend moving $other
      }
      set gain [expr {[patch_length $moving $mapping] - [patch_length $moving $trial]}]
      if {$gain > 0 && ($best eq "" || $gain > [lindex $best 0])} { set best [list $gain $trial] }
    }
    if {$best ne ""} {
      set mapping [lindex $best 1]
      incr gained [lindex $best 0]
    }
  }
  if {$gained == 0} { break }
}
puts [format "eco3_map: patch nets %.1f um by the anchors, %.1f um after %d passes of moves and swaps" \
  [to_um $length_before] [to_um [patch_length [dict keys $cell_nets] $mapping]] [expr {min($pass, 10)}]]
foreach spare [dict values $mapping] { dict set ::taken $spare 1 }
set spots [dict map {name spare} $mapping {inst_point $spare}]
set anchors [anchors $spots]
foreach cell $cell_list {
  set name [dict get $cell name]
  set spare [dict get $mapping $name]
  set gap [to_um [distance [dict get $anchors $name] [inst_point $spare]]]
  puts [format "eco3_map: cell %s %s on %s, %.1f um from its anchor%s" $name [dict get $cell type] [$spare getName] $gap \
    [expr {$gap > $bound_um ? ", beyond the plan's bound of $bound_um um" : ""}]]
}

# EDITS
# Every edit falls inside one incremental session of the global router, so that the routes of
# the nets they touch are brought up to date at its end.
global_route -start_incremental
set used [dict create]
foreach cell $cell_list {
  dict set used [[dict get $mapping [dict get $cell name]] getName] [dict get $cell name]
}

foreach name [dict keys $new_nets] {
  touch [odb::dbNet_create $block $name]
}

# Patch pins of each spare: inputs off their ties, outputs onto their nets
foreach cell $cell_list {
  set spare [dict get $mapping [dict get $cell name]]
  dict for {pin name} [dict get $cell pins] {
    attach [$spare findITerm $pin] [find_net $name]
  }
}

foreach rewire $rewire_list {
  lassign $rewire iterm name
  attach $iterm [find_net $name]
}

# CLOCKS OF THE FLOPS
# A flop takes the clock of the register it implements, the leaf net of that register. For a
# gated register the leaf lies below its own gate, and is the gate's output where the gate drives
# the register itself. The gate's output above a buffered leaf would clock the flop too early (by
# 130 ps at SS in a first run). Two or more flops on one buffered leaf hang on a spare clock buffer
# fed from the leaf's branch net, at the leaf's depth, so that the release leaf gains no load
# (ECO3_CLKBUF_FLOPS sets how many make a buffer worth it).
set leaf_flops [dict create]
set flop_cells {}
foreach cell $cell_list {
  if {[dict get $cell type] ne "flop"} { continue }
  set spare [dict get $mapping [dict get $cell name]]
  set register [dict get $cell register]
  set path [clock_path [$register findITerm CLK]]
  set root [lindex $path end-1]
  if {$root ni {clk pclk}} { error "eco3_map.tcl: [$register getName] is clocked by neither clk nor pclk" }
  lappend flop_cells [list $cell $spare $register $root]
  dict lappend leaf_flops [lindex $path 0] [list $spare $path]
}

# The clock buffer goes to the free spare nearest a pin of the branch net, toward the flops, so
# that the branch's own wire grows least. Its load still delays every leaf of the branch (the 78
# flops of one test branch by 9 to 15 ps at SS), which ECO3_CLKBUF_FLOPS can trade away.
proc nearest_pin_point {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set spot [pin_point $iterm]
    if {$best eq "" || [distance $spot $point] < [distance $best $point]} { set best $spot }
  }
  return $best
}

dict for {leaf entries} $leaf_flops {
  set net [find_net $leaf]
  set spares [lmap entry $entries {lindex $entry 0}]
  set path [lindex $entries 0 1]
  set driver [$net getFirstOutput]
  if {[llength $spares] < $::env(ECO3_CLKBUF_FLOPS) || $driver eq "NULL" || ![is_repeater [$driver getInst]]} {
    foreach spare $spares { attach [$spare findITerm CLK] $net }
    puts "eco3_map: [join [lmap spare $spares {$spare getName}] {, }] on leaf $leaf"
    continue
  }
  set branch [[[$driver getInst] findITerm A] getNet]
  if {[lindex $path 3] != 0} { error "eco3_map.tcl: the branch of leaf $leaf lies above a clock gate" }
  for {set first 0} {$first < [llength $spares]} {incr first 12} {
    set group [lrange $spares $first [expr {$first + 11}]]
    set buffer [take_spare clkbuf [nearest_pin_point $branch [centre [lmap spare $group {inst_point $spare}]]]]
    set output [new_net ${net_prefix}_clk]
    $output setSigType CLOCK
    attach [$buffer findITerm A] $branch
    attach [$buffer findITerm Y] $output
    foreach spare $group { attach [$spare findITerm CLK] $output }
    dict set used [$buffer getName] [$output getName]
    puts "eco3_map: [$buffer getName] on [$branch getName] beside [[$driver getInst] getName] for [llength $group] flops of $leaf"
  }
}

# CHAINS
# A flop joins the chain of its clock at the pair of neighbours whose detour to it is shortest,
# with its scan enable from the first of them.
set chains [dict create]
set lengths_before {}
foreach bit $::eco_chains {
  set flops [trace_chain $block $bit]
  dict set chains $bit [lindex [clock_path [[lindex $flops 0] findITerm CLK]] end-1]
  lappend lengths_before "$bit [llength $flops]"
}
foreach entry $flop_cells {
  lassign $entry cell spare register root
  set best ""
  dict for {bit clock} $chains {
    if {$clock ne $root} { continue }
    set flops [trace_chain $block $bit]
    foreach before [lrange $flops 0 end-1] after [lrange $flops 1 end] {
      set detour [expr {[distance [inst_point $spare] [inst_point $before]] + [distance [inst_point $spare] [inst_point $after]] \
        - [distance [inst_point $before] [inst_point $after]]}]
      if {$best eq "" || $detour < [lindex $best 0]} { set best [list $detour $bit $before $after] }
    }
  }
  if {$best eq ""} { error "eco3_map.tcl: no chain of $root for [$spare getName]" }
  lassign $best detour bit before after
  set output [[$spare findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [new_net ${net_prefix}_scan]
    attach [$spare findITerm QN] $output
  }
  set previous [[$before findITerm QN] getNet]
  set load [lindex [next_stage $previous] 0]
  if {$load eq ""} { error "eco3_map.tcl: no scan path leaves [$before getName]" }
  if {[is_bterm $load]} { error "eco3_map.tcl: the scan path of [$before getName] ends on a port" }
  attach $load $output
  attach [$spare findITerm SI] $previous
  attach [$spare findITerm SE] [[$before findITerm SE] getNet]
  puts [format "eco3_map: %s on chain %s between %s and %s (%.1f um more scan wire)" [$spare getName] $bit \
    [$before getName] [$after getName] [to_um $detour]]
}

relock
check_drivers
global_route -end_incremental

set lengths_after [check_eco3_chains $block]
puts "eco3_map: chains [join $lengths_before {, }] before, [join $lengths_after {, }] after"

# TIMING OF THE MAPPED PATCH
# Setup at the slow corner and hold at the fast one through each used spare's output, and the
# clock of each used flop against the register it implements.
proc report_cells {label} {
  dict for {spare name} $::used {
    set inst [find_inst $spare]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} { continue }
      set pin [get_pins "$spare/[[$iterm getMTerm] getName]"]
      puts [format "%s %s %s setup %.1f hold %.1f" $label $name $spare [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  foreach entry $::flop_cells {
    lassign $entry cell spare register root
    set at [late_arrival [get_pins "[$spare getName]/CLK"]]
    set own [late_arrival [get_pins "[$register getName]/CLK"]]
    puts [format "%s clock %s %.1f ps, %s %.1f ps (%+.1f)" $label [$spare getName] $at [$register getName] $own [expr {$at - $own}]]
  }
}
report_slack "eco3_map: mapped"
report_boundary "eco3_map: mapped"
report_cells "eco3_map: mapped"

# DRIVE
# A changed net whose slew at the slow corner passes ECO3_SLEW_PS gets the nearest free buf4
# beside its driver, and the buffer takes over the patch's loads on it. A release net keeps its
# release loads. The spares' nets cross groups that lie up to 180 um apart, which an x1 driver (a
# spare gate, a release flop's QN) cannot drive within the limit. One pass, since the estimate of
# a net that a buffer has split is no better than the first.
set slew_ps $::env(ECO3_SLEW_PS)
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}
set heavy {}
foreach name [changed_nets] {
  set net [find_net $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} { continue }
  set slew [net_slew $net]
  if {$slew > $slew_ps} { lappend heavy [list $net [$net getFirstOutput] $slew] }
}
if {[llength $heavy] > 0} {
  global_route -start_incremental
  foreach entry $heavy {
    lassign $entry net driver slew
    set patch_net [string match ${net_prefix}_* [$net getName]]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      if {$patch_net || [dict exists $used [[$iterm getInst] getName]]} { lappend loads $iterm }
    }
    set buffer [take_spare buf4 [pin_point $driver]]
    set output [new_net ${net_prefix}_drive]
    attach [$buffer findITerm A] $net
    attach [$buffer findITerm Y] $output
    foreach iterm $loads { attach $iterm $output }
    dict set used [$buffer getName] [$output getName]
    puts [format "eco3_map: drive %s %.0f ps from %s, %s beside it takes %d loads" [$net getName] $slew \
      [[$driver getInst] getName] [$buffer getName] [llength $loads]]
  }
  relock
  check_drivers
  global_route -end_incremental
  report_slack "eco3_map: driven"
}
foreach name [changed_nets] {
  set net [find_net $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  set slew [net_slew $net]
  if {$slew > $slew_ps} { puts [format "eco3_map: drive left %s at %.0f ps" $name $slew] }
}

# HOLD
# A data pin on a changed net that misses hold at the fast corner by the flow's margin gets a
# spare buffer in front of it, the nearest free buf2, while its setup slack pays for one. Three
# rounds at most.
set margin $::env(HOLD_SLACK_MARGIN)
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach name [changed_nets] {
    set net [find_net $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_scan_flop [$iterm getInst]] || [[$iterm getMTerm] getName] ni {D SI}} { continue }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set hold [get_property $pin slack_min]
      if {$hold < $margin && [get_property $pin slack_max] > 50} { lappend short [list $iterm $hold] }
    }
  }
  if {[llength $short] == 0} { break }
  global_route -start_incremental
  foreach entry $short {
    lassign $entry iterm hold
    set buffer [take_spare buf2 [pin_point $iterm]]
    set output [new_net ${net_prefix}_hold]
    attach [$buffer findITerm A] [$iterm getNet]
    attach [$buffer findITerm Y] $output
    attach $iterm $output
    dict set used [$buffer getName] [$output getName]
    puts [format "eco3_map: hold round %d, %s/%s %.1f ps, %s in front" $round [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $hold [$buffer getName]]
  }
  relock
  check_drivers
  global_route -end_incremental
  report_slack "eco3_map: hold round $round"
}
report_cells "eco3_map: timed"
check_eco3_chains $block

# OUTPUTS
# The list of used spares (instance, master, the patch cell or the stage's net it serves), the
# changed nets, the used spares by kind with the release flops whose clock net changed, and the
# register whose leaf each used flop took.
set handle [open $results/spares_used.txt w]
dict for {spare name} $used {
  puts $handle "[plain $spare] [[[find_inst $spare] getMaster] getName] $name"
}
close $handle
set changed [changed_nets]
set handle [open $results/eco3_1_nets.txt w]
puts $handle [join $changed "\n"]
close $handle
# A used flop or clock buffer joins the clock tree; other used spares are logic.
set handle [open $results/eco3_1_changes.txt w]
dict for {spare name} $used {
  set kind [expr {[regexp {_(flop|clkbuf)$} $spare] ? "clock_tree" : "logic"}]
  puts $handle "$kind [plain $spare]"
}
foreach flop [clock_changed_flops] { puts $handle "clock [plain $flop]" }
close $handle
set handle [open $results/eco3_1_flops.txt w]
foreach entry $flop_cells {
  lassign $entry cell spare register root
  puts $handle [list [$spare getName] [$register getName]]
}
close $handle
set types [dict create]
dict for {spare name} $used { dict incr types [regsub {^spare_g\d+_} $spare ""] }
puts "eco3_map: [dict size $used] spares used ([join [lmap {type count} $types {format "%s %d" $type $count}] {, }]),\
  [llength $changed] nets changed, [llength [clock_changed_flops]] release flops with another clock net"

write_db $results/eco3_1_mapped.odb
