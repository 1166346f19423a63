source [file join [file dirname [info script]] .. .. flow scripts eco_scan.tcl]

read_db $::env(ECO3_CASE_INPUT)
set block [ord::get_db_block]

proc read_names {file} {
  set handle [open $file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

switch $::env(ECO3_CASE) {
  wire {
    # The first changed net with two pins or more loses its wire.
    set broken ""
    foreach name [read_names $::env(ECO3_CASE_NETS)] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] eq "NULL"} { continue }
      odb::dbWire_destroy [$net getWire]
      set broken $name
      break
    }
    if {$broken eq ""} { error "eco3_break.tcl: no changed net has a wire to take off" }
    puts "eco3_break: wire of $broken taken off"
  }
  moved {
    # The first placed logic cell of the release moves one site east.
    set moved ""
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED" || [string match spare_* [$inst getName]]} { continue }
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + [[lindex [$block getRows] 0] getSpacing]}] $y
      set moved [$inst getName]
      break
    }
    if {$moved eq ""} { error "eco3_break.tcl: no placed logic cell" }
    puts "eco3_break: $moved moved one site"
  }
  busy {
    # A spare that the list does not name gets its output on a net of its own.
    set listed [lmap line [read_names $::env(ECO3_CASE_USED)] {lindex $line 0}]
    set spare ""
    foreach inst [$block getInsts] {
      if {[string match spare_g*_nand2 [$inst getName]] && [$inst getName] ni $listed} {
        set spare $inst
        break
      }
    }
    if {$spare eq ""} { error "eco3_break.tcl: no spare nand2 off the list" }
    $spare setDoNotTouch 0
    [$spare findITerm Y] connect [odb::dbNet_create $block eco3_break_net]
    puts "eco3_break: [$spare getName] drives eco3_break_net"
  }
  chain {
    # The second flop of chain 16 is passed by: its successor takes its scan input, and its own
    # SI is left open.
    lassign [trace_chain $block 16] first second
    set input [[$second findITerm SI] getNet]
    set load [lindex [next_stage [[$second findITerm QN] getNet]] 0]
    [$second findITerm SI] disconnect
    $load disconnect
    $load connect $input
    puts "eco3_break: [$second getName] taken off chain 16"
  }
  default { error "eco3_break.tcl: no case $::env(ECO3_CASE)" }
}

write_db $::env(ECO3_CASE_OUTPUT)
