# One view a session: with several corners loaded, every timing view would get the slow
# corner's clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set name $::env(VIEW_NAME)
set dir $::env(VIEW_DIR)
set view $::env(VIEW)

# ABSTRACT
if {$view eq "abstract"} {
  read_db $::env(ODB_FILE)
  write_abstract_lef -bloat_occupied_layers $dir/$name.lef
  exit
}

# NETLIST
# Fill, tap and decap cells have no signal pin, so they stay out of the netlist.
if {$view eq "netlist"} {
  read_db $::env(ODB_FILE)
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals [lmap pin [$master getMTerms] { expr {[$pin getSigType] ni {POWER GROUND}} }]
    if {[lsearch $signals 1] < 0} { lappend physical [$master getName] }
  }
  write_verilog -remove_cells [lsort -unique $physical] $dir/$name.v
  exit
}

# PARASITICS
# ASAP7 has one set of extraction rules, so the three corners share one extraction. The
# technology LEF gives the vias no resistance; the platform's RC script sets them.
if {$view eq "parasitics"} {
  read_db $::env(ODB_FILE)
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner {SS TT FF} {
    write_spef $dir/${name}_$corner.spef
  }
  exit
}

# LIBRARIES
# The constraints of a mode (views func and shift) are written at the typical corner.
set corner [expr {$view in {func shift} ? "typical" : $view}]
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]] 0]
  }
}
foreach macro $::env(VIEW_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
foreach block $::env(VIEW_BLOCKS) {
  read_liberty ${block}_$corner.lib
}

# DESIGN
# The SPEF is read after the constraints, since a load set later would be timed without it.
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS BY MODE
# The project's SDC picks its mode from SIGNOFF_MODE and takes its port delays from a helper of
# the sign-off installation. The copy written here holds the result, with each port delay
# counted from the register clock pin that the helper chose, so it reads without either.
if {$view in {func shift}} {
  write_sdc -no_timestamp $dir/${name}_$view.sdc
  exit
}

# TIMING VIEW
write_timing_model -library_name ${name}_$view -cell_name $name $dir/${name}_$view.lib
