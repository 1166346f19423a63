# Run by flow/pacer/pacer.mk as: gatesyn tools/top_synth.tcl TOP NETLIST SDC MACROS BLOCKS FILES..
# As synth.tcl, with hardened blocks given as Liberty files (their LEF beside them), so that
# each block stays an instance and the top is timed against the block's own view.
lassign $argv top netlist sdc macros blocks
set files [lrange $argv 5 end]
set out [file dirname $netlist]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Worst corner in three flavours. LVT comes first, so it sets the units and gives the flops.
foreach vt {L R SL} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz]
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
foreach block_lib $blocks {
  read_liberty $block_lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach block_lib $blocks {
  read_lef [file rootname [regsub {_slow\.lib$} $block_lib .lib]].lef
}
source $platform/setRC.tcl

# CELL CHOICE
# DFFHQx4 has no scan twin and the falling-edge and set-reset flops have none either, so only
# DFFHQN remains for the registers. Scan flops come in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* SDF* DHL* DLL*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

# RESULTS
report_results
write_netlist -flat $netlist
write_cell_counts -netlist $netlist -top $top $out/synth_cells.txt
