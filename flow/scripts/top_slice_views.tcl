# Early views of the slice for the top, one view per session. The abstract comes from the
# slice floorplan with its grid. The timing view comes from its placed database with the slice
# constraints less the driving cell, which would otherwise add its delay to every arc.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# ABSTRACT
if {![info exists ::env(SLICE_CORNER)]} {
  read_db $::env(SLICE_FLOORPLAN_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/pacer_slice.lef
  exit
}

# LIBRARIES
set corner $::env(SLICE_CORNER)
set tag [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2*.lib*] {
    read_liberty $file
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# TIMING VIEW
read_db $::env(SLICE_PLACED_ODB)
read_sdc $::env(SLICE_VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name pacer_slice_$corner -cell_name pacer_slice \
  $::env(SLICE_VIEWS)/pacer_slice_$corner.lib
