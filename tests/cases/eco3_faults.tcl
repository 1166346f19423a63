# One fault is put into a run of the route step (ECO3_SCRIPT), whose own check must then stop
# the run: a global route that leaves a changed net without guides, a route that leaves the
# changed nets without wires, a route that adds a cell, a router report with a violation left or
# not written, or an antenna check that keeps failing on a changed net.
proc first_changed {} {
  set handle [open $::env(ECO_RESULTS)/eco3_1_nets.txt]
  set name [lindex [split [string trim [read $handle]] "\n"] 0]
  close $handle
  return $name
}

switch $::env(ECO3_FAULT) {
  guides {
    rename global_route router_global_route
    proc global_route {args} {
      router_global_route {*}$args
      if {"-end_incremental" in $args} {
        [[ord::get_db_block] findNet [first_changed]] clearGuides
        puts "eco3_faults: guides of [first_changed] taken off"
      }
    }
  }
  report {
    rename detailed_route router_detailed_route
    proc detailed_route {args} {
      router_detailed_route {*}$args
      file delete [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
      puts "eco3_faults: router report deleted"
    }
  }
  unrouted {
    rename detailed_route router_detailed_route
    proc detailed_route {args} {
      close [open [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]] w]
      puts "eco3_faults: nothing routed"
    }
  }
  cells {
    rename detailed_route router_detailed_route
    proc detailed_route {args} {
      router_detailed_route {*}$args
      odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco3_faults_buffer
      puts "eco3_faults: one buffer added by the route"
    }
  }
  violations {
    rename detailed_route router_detailed_route
    proc detailed_route {args} {
      router_detailed_route {*}$args
      set handle [open [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]] a]
      puts $handle "violation type: Short"
      puts $handle "  srcs: net:eco3_faults net:VSS"
      close $handle
      puts "eco3_faults: one violation added to the report"
    }
  }
  antennas {
    # The first changed net is reported in every check, however it is routed.
    rename check_antennas router_check_antennas
    proc check_antennas {args} {
      set count [router_check_antennas {*}$args]
      set at [lsearch -exact $args -report_file]
      if {$at < 0} { return $count }
      set name [first_changed]
      set handle [open [lindex $args [expr {$at + 1}]] a]
      puts $handle "Net: $name"
      close $handle
      puts "eco3_faults: antenna violation on $name added"
      return [expr {$count + 1}]
    }
  }
  default { error "eco3_faults.tcl: unknown fault $::env(ECO3_FAULT)" }
}

source $::env(ECO3_SCRIPT)
