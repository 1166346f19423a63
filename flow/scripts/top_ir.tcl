set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES AT THE TYPICAL CORNER
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram7_2048x39.lib
read_liberty $::env(SLICE_VIEWS)/pacer_slice_slow.lib

# DESIGN
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
source [file join [file dirname [info script]] top_layer_rc.tcl]
estimate_parasitics -placement

# MACRO POWER
# Every SRAM counts as active at 3 mW. A slice has no power in its timing view, so it is given
# the total of the slice's own drop estimate. The top's cells take the timer's default activity.
set slice_power $::env(SLICE_POWER_W)
foreach inst [[ord::get_db_block] getInsts] {
  switch -glob -- [[$inst getMaster] getName] {
    fakeram* { set_pdnsim_inst_power -inst [$inst getName] -power 0.003 }
    pacer_slice { set_pdnsim_inst_power -inst [$inst getName] -power $slice_power }
  }
}
report_power

# DROP
# Fed from bumps on a 50 um grid over the M9 straps, every bump on both nets.
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16 -bump_interval 1
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -source_type BUMPS
}
