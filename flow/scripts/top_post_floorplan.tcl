# AFTER THE FLOORPLAN
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] top_scan_enable.tcl]

# Settings of the layout tool that the database keeps for the later stages
if {[info exists ::env(TOP_TOOL_TCL)]} {
  source $::env(TOP_TOOL_TCL)
}
