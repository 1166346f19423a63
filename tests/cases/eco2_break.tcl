source [file join [file dirname [info script]] .. .. flow scripts eco_scan.tcl]

read_db $::env(ECO2_CASE_INPUT)
set block [ord::get_db_block]

switch $::env(ECO2_CASE) {
  wire {
    # The first net of the clock step's list loses its wire.
    set handle [open $::env(ECO2_CASE_NETS)]
    set name [lindex [split [string trim [read $handle]] "\n"] 0]
    close $handle
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "eco2_break.tcl: net $name has no wire to take off" }
    odb::dbWire_destroy [$net getWire]
    puts "eco2_break: wire of $name taken off"
  }
  chain {
    # The first spare flop goes into chain 16 after the chain's first flop.
    set spare ""
    foreach inst [$block getInsts] {
      if {[string match spare_g*_flop [$inst getName]]} {
        set spare $inst
        break
      }
    }
    if {$spare eq ""} { error "eco2_break.tcl: no spare flop" }
    # Spares and their tie nets are dont_touch.
    $spare setDoNotTouch 0
    [[$spare findITerm SI] getNet] setDoNotTouch 0
    set first [lindex [trace_chain $block 16] 0]
    set previous [[$first findITerm QN] getNet]
    set next [lindex [next_stage $previous] 0]
    set output [[$spare findITerm QN] getNet]
    if {$output eq "NULL"} { set output [odb::dbNet_create $block eco2_break_spare] }
    [$spare findITerm QN] connect $output
    $next disconnect
    $next connect $output
    [$spare findITerm SI] disconnect
    [$spare findITerm SI] connect $previous
    puts "eco2_break: [$spare getName] after [$first getName] on chain 16"
  }
  default { error "eco2_break.tcl: no case $::env(ECO2_CASE)" }
}

write_db $::env(ECO2_CASE_OUTPUT)
