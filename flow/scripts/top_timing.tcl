set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set slice_views $::env(SLICE_VIEWS)

# LIBRARIES
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2*.lib*] {
      read_liberty -corner $corner $file
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_2048x39.lib
  read_liberty -corner $corner $slice_views/pacer_slice_$corner.lib
}

# DESIGN
# TIMING_MODE names the mode as sign-off does (func or shift); flow leaves scan_en free.
read_db $::env(ODB_FILE)
if {$::env(TIMING_MODE) ne "flow"} { set ::env(SIGNOFF_MODE) $::env(TIMING_MODE) }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
source [file join [file dirname [info script]] top_layer_rc.tcl]
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing {
    set_routing_layers -signal M2-M7
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  extracted {
    # One SPEF read into each corner, as sign-off reads it; a single read left fast hold off.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF_FILE)
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(SPEF_FILE)
    }
  }
}

# SLACK
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew cap} -digits 1
foreach corner {slow fast} {
  puts "wns $corner [format %.1f [worst_slack -max -corner $corner]]"
  puts "tns $corner [format %.1f [total_negative_slack -max -corner $corner]]"
  puts "hold $corner [format %.1f [worst_slack -min -corner $corner]]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK ARRIVALS
# The mean arrival at the top's registers, each slice's offset against the top registers that it
# exchanges data with, and the arrival at each SRAM clock pin.
source [file join [file dirname [info script]] top_slice_clock.tcl]
set slices [get_cells -filter "ref_name == pacer_slice" *]
set partners [dict create]
foreach slice $slices {
  dict set partners [get_full_name $slice] [slice_partner_clock_pins $slice]
}
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  puts [format "latency %s registers mean %.1f" $corner $mean]
  foreach slice $slices {
    set name [get_full_name $slice]
    lassign [slice_clock_offset $slice [dict get $partners $name] $slice_views/pacer_slice_$corner.lib $corner] \
      offset at insertion partner_mean count
    puts [format "latency %s %s/clk %.1f + view %.1f = %.1f against %d partners at %.1f (%+.1f)" $corner $name \
      $at $insertion [expr {$at + $insertion}] $count $partner_mean $offset]
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_2048x39"] -filter "name == clk"] {
    set at [slice_clock_arrival $pin $corner]
    if {$at eq ""} { continue }
    puts [format "latency %s %s %.1f (%+.1f)" $corner [get_full_name $pin] $at [expr {$at - $mean}]]
  }
}

# SCAN ENABLE
set scan_net [get_nets -of_objects [get_ports scan_en]]
set loads [llength [get_pins -of_objects $scan_net -filter "direction == input"]]
puts "scan_en port net drives $loads pins"
report_design_area
