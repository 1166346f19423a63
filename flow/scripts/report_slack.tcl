set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2*.lib*] {
      read_liberty -corner $corner $file
    }
  }
  foreach file [glob $lib_dir/fakeram*.lib] {
    read_liberty -corner $corner $file
  }
}

# DESIGN
read_db $::env(ODB_FILE)
set ::clock_tree_built [info exists ::env(CLOCK_TREE_BUILT)]
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(ROUTED)]} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {[info exists ::env(GLOBAL_ROUTED)]} {
  source $platform/fastroute.tcl
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# REPORTS
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
