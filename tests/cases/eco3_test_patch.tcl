source [file join [file dirname [info script]] .. .. flow scripts eco_scan.tcl]

if {[catch {package require json::write}]} {
  lappend auto_path {*}[exec tclsh << {puts $auto_path}]
  package require json::write
}

# LIBRARIES AND DESIGN
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO3_BASE_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set folder $::env(ECO3_TEST_PATCHES)
file mkdir $folder
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/release.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $folder/release.spef
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc pin_of {inst pin} { get_pins "[$inst getName]/$pin" }

# A register with room for two gates before it: D on a net of its own, from a logic gate with
# two inputs or more, 150 ps of setup slack and 15 ps of hold slack.
proc roomy {inst} {
  set d [[$inst findITerm D] getNet]
  if {$d eq "NULL" || [$d getSigType] ne "SIGNAL" || [llength [$d getITerms]] != 2} { return "" }
  set driver [driver_of $d]
  if {$driver eq ""} { return "" }
  set gate [$driver getInst]
  if {[is_repeater $gate] || [is_scan_flop $gate] || [string match spare_* [$gate getName]]} { return "" }
  set inputs {}
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] < 10} {
      lappend inputs $net
    }
  }
  if {[llength $inputs] < 2} { return "" }
  set pin [pin_of $inst D]
  if {[get_property $pin slack_max] < 150 || [get_property $pin slack_min] < 15} { return "" }
  return [list $d [lindex $inputs 0]]
}

# clk registers by name, each with the nets of its clock path. Spares, synchronizers and the
# handshake's crossing registers are left out.
set registers {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} { continue }
  set skip 0
  foreach pattern {spare_* *rst* init_done* u_init_done.* u_handshake.*} {
    if {[string match $pattern [$inst getName]]} { set skip 1 }
  }
  if {$skip} { continue }
  set path [clock_path [$inst findITerm CLK]]
  if {[lindex $path end-1] ne "clk"} { continue }
  lappend registers [list [$inst getName] $inst $path]
}
set registers [lsort -index 0 $registers]

proc gated {path} { expr {[lsearch -exact [dict values $path] 1] >= 0} }

# Names are written as sign-off prints them, without the database's escapes.
proc plain {name} { string map {\\ ""} $name }

proc write_patch {name cells rewires} {
  set cell_objects [lmap cell $cells {
    lassign $cell cell_name type pins register
    set fields [list name [json::write string $cell_name] type [json::write string $type] \
      pins [json::write object {*}[concat {*}[lmap {pin net} $pins {list $pin [json::write string [plain $net]]}]]]]
    if {$register ne ""} { lappend fields clock_register [json::write string [plain $register]] }
    json::write object {*}$fields
  }]
  set rewire_objects [lmap rewire $rewires {
    lassign $rewire inst pin net
    json::write object instance [json::write string [plain $inst]] pin [json::write string $pin] net [json::write string $net]
  }]
  set handle [open $::folder/$name.json w]
  puts $handle [json::write object cells [json::write array {*}$cell_objects] rewire [json::write array {*}$rewire_objects]]
  close $handle
}

# GATES
# An inverter of the register's D and an AND of it with one input of the gate that drives D, in
# front of the register.
set register ""
foreach entry $registers {
  lassign $entry name inst path
  set nets [roomy $inst]
  if {$nets ne ""} {
    set register $inst
    lassign $nets d_net side_net
    break
  }
}
if {$register eq ""} { error "eco3_test_patch.tcl: no register with room for two gates" }
write_patch gates [list \
  [list eco3_test_inv inv1 [list A [$d_net getName] Y eco3_test_n1] ""] \
  [list eco3_test_and and2 [list A eco3_test_n1 B [$side_net getName] Y eco3_test_n2] ""]] \
  [list [list [$register getName] D eco3_test_n2]]
puts "eco3_test_patch: gates on [$register getName]/D, from [$d_net getName] and [$side_net getName]"

# ONE NET
# One spare input onto the side net, its output left open.
write_patch one_net [list [list eco3_test_one nand2 [list A [$side_net getName]] ""]] {}
puts "eco3_test_patch: one_net on [$side_net getName]"

# FLOPS
# Two registers of one ungated leaf, each copied by a spare flop, an XOR of the copies, and a
# third spare flop that samples it on the clock of the gated register nearest the first.
set leaves [dict create]
foreach entry $registers {
  lassign $entry name inst path
  if {[gated $path] || [roomy $inst] eq ""} { continue }
  dict lappend leaves [lindex $path 0] $inst
}
set pair ""
dict for {leaf insts} $leaves {
  if {[llength $insts] >= 2} {
    set pair [lrange $insts 0 1]
    break
  }
}
if {$pair eq ""} { error "eco3_test_patch.tcl: no ungated leaf with two registers to copy" }
lassign $pair first second
set nearest ""
foreach entry $registers {
  lassign $entry name inst path
  if {![gated $path]} { continue }
  set distance [manhattan $inst $first]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
if {$nearest eq ""} { error "eco3_test_patch.tcl: no gated clk register" }
write_patch flops [list \
  [list eco3_test_f1 flop [list D [[[$first findITerm D] getNet] getName] QN eco3_test_q1] [$first getName]] \
  [list eco3_test_f2 flop [list D [[[$second findITerm D] getNet] getName] QN eco3_test_q2] [$second getName]] \
  [list eco3_test_x xor2 [list A eco3_test_q1 B eco3_test_q2 Y eco3_test_x] ""] \
  [list eco3_test_f3 flop [list D eco3_test_x QN eco3_test_q3] [$nearest getName]]] {}
puts [format "eco3_test_patch: flops copy %s and %s on %s, and sample on the clock of %s (%.1f um away)" \
  [$first getName] [$second getName] [[[$first findITerm CLK] getNet] getName] [$nearest getName] \
  [ord::dbu_to_microns $nearest_distance]]
