# One fault is put into a run of a spare script (SPARE_SCRIPT), whose own check must then stop
# the run: a release cell moved by legalisation, a route that leaves the new nets without wires,
# a route that adds a cell, a router report with a violation left, or an antenna check that fails.
switch $::env(SPARE_FAULT) {
  moved {
    rename detailed_placement placer_detailed_placement
    proc detailed_placement {args} {
      placer_detailed_placement {*}$args
      foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "LOCKED" || [[$inst getMaster] getType] ne "CORE"} { continue }
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        $inst setPlacementStatus LOCKED
        puts "spare_faults: [$inst getName] moved"
        return
      }
    }
  }
  unrouted {
    rename detailed_route router_detailed_route
    proc detailed_route {args} {
      close [open [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]] w]
      puts "spare_faults: nothing routed"
    }
  }
  cells {
    rename detailed_route router_detailed_route
    proc detailed_route {args} {
      router_detailed_route {*}$args
      set block [ord::get_db_block]
      odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] spare_faults_buffer
      puts "spare_faults: one buffer added by the route"
    }
  }
  violations {
    rename detailed_route router_detailed_route
    proc detailed_route {args} {
      router_detailed_route {*}$args
      set handle [open [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]] a]
      puts $handle "violation type: Short"
      puts $handle "  srcs: net:spare_g001_tie1_net net:VSS"
      close $handle
      puts "spare_faults: one violation added to the report"
    }
  }
  antennas {
    rename check_antennas router_check_antennas
    proc check_antennas {args} {
      set count [router_check_antennas {*}$args]
      if {"-report_file" in $args} {
        puts "spare_faults: one antenna violation added"
        return [expr {$count + 1}]
      }
      return $count
    }
  }
  default { error "spare_faults.tcl: unknown fault $::env(SPARE_FAULT)" }
}

source $::env(SPARE_SCRIPT)
