set platform $::env(PLATFORM_DIR)

# LIBRARIES
# Both corners, read as the flow's own stages read them
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}

# DESIGN
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
source [file join [file dirname [info script]] top_layer_rc.tcl]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set results $::env(ECO_RESULTS)

proc read_names {file} {
  set handle [open $file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

set base [dict create]
foreach name [read_names $results/eco_base_cells.txt] { dict set base $name 1 }

# Release cells are LOCKED while new cells are legalized, then PLACED again.
proc hold_base_cells {block base} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release_cells {held} {
  foreach inst $held { $inst setPlacementStatus PLACED }
}

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "%s %s setup %.1f hold %.1f" $label $corner [worst_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
}
