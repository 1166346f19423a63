set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES AT THE TYPICAL CORNER
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram7_2048x39.lib
read_liberty $::env(SLICE_VIEWS)/pacer_slice_typical.lib

# DESIGN
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
source [file join [file dirname [info script]] top_layer_rc.tcl]
estimate_parasitics -placement

# MACRO POWER
# Every SRAM counts as active at 3 mW. A slice has no power in its timing view, so it is given
# the power of its own sign-off run. The top's cells take the timer's default activity.
set slice_power $::env(SLICE_POWER_W)
foreach inst [[ord::get_db_block] getInsts] {
  switch -glob -- [[$inst getMaster] getName] {
    fakeram* { set_pdnsim_inst_power -inst [$inst getName] -power 0.003 }
    pacer_slice { set_pdnsim_inst_power -inst [$inst getName] -power $slice_power }
  }
}
report_power

# DROP
# Fed at the sign-off configuration's bump points, written by ir_sources.py.
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -vsrc $::env(SOURCES_DIR)/$net.csv \
    -voltage_file $::env(SOURCES_DIR)/$net.voltage.csv -allow_reuse
}
