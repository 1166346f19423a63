set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES AT THE TYPICAL CORNER
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# SRAM POWER
# Every SRAM counts as active at 3 mW, as the IR budget of the requirements takes it. The cells
# take the default activity of the timer, since no workload has run on this netlist yet.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003
  }
}

# DROP
# The top feeds the slice over its M6 straps, so the straps are the sources.
report_power
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -source_type STRAPS
}
