# Hand-off views of the routed slice, one view a session: with several corners loaded, every
# timing view would get the clock-to-output of the slow one.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set views $::env(SLICE_VIEWS)

# ABSTRACT
if {$::env(SLICE_CORNER) eq "abstract"} {
  read_db $::env(ODB_FILE)
  write_abstract_lef -bloat_occupied_layers $views/pacer_slice.lef
  exit
}

# LIBRARIES
set corner $::env(SLICE_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# TIMING VIEW
# The constraints come without their driving cell, which would otherwise add its delay to
# every arc of the view.
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name pacer_slice_$corner -cell_name pacer_slice $views/pacer_slice_$corner.lib
