# AFTER THE FLOORPLAN
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] top_scan_enable.tcl]
