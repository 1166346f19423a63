source [file join [file dirname [info script]] .. .. flow scripts eco_scan.tcl]

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc master_of {inst} { [$inst getMaster] getName }

# Loads of a flop's output other than its scan path
proc function_loads {net} {
  set scan [lindex [next_stage $net] 0]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $scan} { lappend loads $iterm }
  }
  return $loads
}

set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [dict exists [clock_path [$inst findITerm CLK]] clk]} {
    lappend flops [list [$inst getName] $inst]
  }
}
set flops [lmap entry [lsort -index 0 $flops] {lindex $entry 1}]

# GATE CHANGE
# The first clk register whose D comes from a two-input NAND or NOR of signal nets. Its gate is
# replaced by an AND of the same inputs, XORed with a new flop that samples one of them.
foreach inst $flops {
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver eq ""} { continue }
  set gate [$driver getInst]
  if {![regexp {^(NAND2|NOR2)x} [master_of $gate]]} { continue }
  set a [[$gate findITerm A] getNet]
  set b [[$gate findITerm B] getNet]
  if {[$a getSigType] ne "SIGNAL" || [$b getSigType] ne "SIGNAL"} { continue }
  set register $inst
  break
}
set d_net [[$register findITerm D] getNet]

# FLOP REPLACED
# The first clk register after that one whose output feeds one to four gates besides its scan
# path. A new flop takes its D and its loads, and the old one is removed.
set replaced ""
foreach inst [lrange $flops [expr {[lsearch -exact $flops $register] + 1}] end] {
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL" || $output eq $a || $output eq $b || [next_stage $output] eq ""} { continue }
  set loads [function_loads $output]
  if {[llength $loads] < 1 || [llength $loads] > 4} { continue }
  set plain 1
  foreach load $loads {
    set cell [$load getInst]
    if {[is_repeater $cell] || [is_scan_flop $cell] || $cell eq $gate} { set plain 0 }
  }
  if {$plain} {
    set replaced $inst
    break
  }
}
if {$replaced eq ""} { error "eco_test_patch.tcl: no flop to replace" }
set replaced_d [[$replaced findITerm D] getNet]

# PATCH
set adds [list \
  [list eco_test_and AND2x2_ASAP7_75t_R [list A [$a getName] B [$b getName] Y eco_test_n0]] \
  [list eco_test_xor XOR2x1_ASAP7_75t_R [list A eco_test_n0 B eco_test_q0 Y [$d_net getName]]] \
  [list eco_test_flop_0 DFFHQNx1_ASAP7_75t_R [list D [$a getName] CLK clk QN eco_test_q0]] \
  [list eco_test_flop_1 DFFHQNx2_ASAP7_75t_R [list D [$replaced_d getName] CLK clk QN eco_test_q1]]]
set connects {}
foreach load [function_loads [[$replaced findITerm QN] getNet]] {
  lappend connects [list [[$load getInst] getName] [[$load getMTerm] getName] eco_test_q1]
}

set lines {}
lappend lines "  \"remove\": \[[join [lmap name [list [$gate getName] [$replaced getName]] {json_string $name}] {, }]\],"
set entries {}
foreach add $adds {
  lassign $add name master pins
  set pin_text [join [lmap {pin net} $pins {format "%s: %s" [json_string $pin] [json_string $net]}] {, }]
  lappend entries "    {\"name\": [json_string $name], \"master\": [json_string $master], \"pins\": {$pin_text}}"
}
lappend lines "  \"add\": \[\n[join $entries ",\n"]\n  \],"
lappend lines "  \"nets\": \[\"eco_test_n0\", \"eco_test_q0\", \"eco_test_q1\"\],"
set entries [lmap connect $connects {
  lassign $connect inst pin net
  format "    {\"inst\": %s, \"pin\": %s, \"net\": %s}" [json_string $inst] [json_string $pin] [json_string $net]
}]
lappend lines "  \"connect\": \[\n[join $entries ",\n"]\n  \],"
lappend lines "  \"new_flops\": \[\"eco_test_flop_0\", \"eco_test_flop_1\"\],"
lappend lines "  \"removed_flops\": \[[json_string [$replaced getName]]\]"

set handle [open $::env(ECO_TEST_PATCH) w]
puts $handle "\{\n[join $lines "\n"]\n\}"
close $handle
puts "eco_test_patch: [$gate getName] ([master_of $gate]) on [$register getName]/D replaced,\
  [$replaced getName] replaced by eco_test_flop_1 with [llength $connects] loads"
