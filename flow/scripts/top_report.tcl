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
  read_liberty -corner $corner $lib_dir/fakeram7_2048x39.lib
  read_liberty -corner $corner $::env(SLICE_VIEWS)/pacer_slice_$corner.lib
}

# DESIGN
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# TIMING
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# CONGESTION
# A global route of the placed design, not kept, for the overflow by layer.
set_routing_layers -signal M2-M7
global_route -allow_congestion -verbose
