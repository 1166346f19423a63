# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the flow-table SRAMs on a macro tree of their own, clocked well
# ahead of the registers that feed them. Their clock pins leave the clock net here and join the
# register tree after it is built (top_post_cts.tcl).
set ::ram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} { continue }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "top_pre_cts.tcl: [$inst getName]/clk is not connected" }
  lappend ::ram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
if {[llength $::ram_clock_pins] != 8} {
  error "top_pre_cts.tcl: expected 8 SRAM clock pins, found [llength $::ram_clock_pins]"
}
puts "top_pre_cts: [llength $::ram_clock_pins] SRAM clock pins taken off the clock net"
