# Run by openroad for CHECK=lef and by sta for CHECK=timing, on one level's hand-off folder.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set name $::env(VIEW_NAME)
set dir $::env(VIEW_DIR)
set faults 0

proc fault {text} {
  puts "FAULT: $text"
  incr ::faults
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# NETLIST PORTS
# Port bits and bus names, from the declarations of the netlist's module
set ports {}
set buses {}
foreach {- high low names} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);} [read_file $dir/$name.v]] {
  foreach port [split $names ,] {
    set port [string trim $port]
    if {$high eq ""} { lappend ports $port; continue }
    lappend buses $port
    for {set i [expr {min($high, $low)}]} {$i <= max($high, $low)} {incr i} { lappend ports "$port\[$i\]" }
  }
}
set ports [lsort $ports]
puts "netlist $name: [llength $ports] ports"

# ABSTRACT
# Size against the final DEF's die, and one pin a port
if {$::env(CHECK) eq "lef"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $dir/$name.lef
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { fault "$name.lef has no macro $name"; exit 1 }
  regexp {UNITS DISTANCE MICRONS (\d+)} [read_file $::env(DEF_FILE)] -> units
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} [read_file $::env(DEF_FILE)] -> x0 y0 x1 y1
  set lef_units [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $lef_units}]
  set height [expr {double([$master getHeight]) / $lef_units}]
  set die_width [expr {double($x1 - $x0) / $units}]
  set die_height [expr {double($y1 - $y0) / $units}]
  puts [format "lef %s: %.3f x %.3f um, die %.3f x %.3f um" $name $width $height $die_width $die_height]
  if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} { fault "$name.lef size differs from the die" }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { lappend pins [$mterm getName] }
  }
  puts "lef $name: [llength $pins] signal pins"
  if {[lsort $pins] ne $ports} { fault "$name.lef pins differ from the netlist ports" }
  exit $faults
}

# TIMING VIEWS
# Each view holds the cell with the netlist's ports, and its delays move with the corner.
if {$::env(CHECK) eq "timing"} {
  set corners {slow typical fast}
  set delays {}
  foreach corner $corners {
    set lib $dir/${name}_$corner.lib
    read_liberty $lib
    set pins [lmap pin [get_lib_pins ${name}_$corner/$name/*] { get_name $pin }]
    set bits [lsort [lmap pin $pins { if {$pin in $buses} { continue } else { set pin } }]]
    puts "lib ${name}_$corner: [llength $bits] ports"
    if {$bits ne $ports} { fault "${name}_$corner.lib ports differ from the netlist ports" }
    set total 0.0
    foreach {- value} [regexp -all -inline {cell_rise[^\{]*\{[^\}]*?values\s*\(\s*"\s*([0-9.eE+-]+)} [read_file $lib]] {
      set total [expr {$total + $value}]
    }
    puts [format "lib %s_%s: first cell_rise values add up to %.2f" $name $corner $total]
    lappend delays $total
  }
  if {[llength [lsort -unique $delays]] != [llength $corners]} { fault "two corners give the same delays" }
  if {!([lindex $delays 0] > [lindex $delays 1] && [lindex $delays 1] > [lindex $delays 2])} {
    fault "delays do not fall from slow to fast"
  }
}

# LINK
# The netlist at the typical corner, with the cells, the SRAMs and the hardened blocks' views
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib*]] 0]
  }
}
foreach macro $::env(VIEW_MACROS) { read_liberty $lib_dir/$macro.lib }
foreach block $::env(VIEW_BLOCKS) { read_liberty ${block}_typical.lib }
read_verilog $dir/$name.v
link_design $name
set cells [get_cells *]
set unbound {}
foreach ref [lsort -unique [lmap cell $cells { get_property $cell ref_name }]] {
  if {[llength [get_lib_cells -quiet */$ref]] == 0} { lappend unbound $ref }
}
puts "link $name: [llength $cells] instances, [llength $unbound] masters without a view"
if {[llength $unbound]} { fault "no view for [lrange $unbound 0 9]" }
foreach block $::env(VIEW_BLOCKS) {
  set copies [get_cells -filter "ref_name == [file tail $block]" *]
  puts "link $name: [llength $copies] copies of [file tail $block]"
}

# CONSTRAINTS BY MODE
# The mode's SDC reads against the linked netlist, with its clk period and scan_en held.
if {$::env(CHECK) eq "sdc"} {
  set mode $::env(MODE)
  set sdc $dir/${name}_$mode.sdc
  if {[catch {read_sdc $sdc} message]} {
    fault "${name}_$mode.sdc does not read: $message"
    exit $faults
  }
  set period [get_property [get_clocks clk] period]
  set expected [dict get {func 1250 shift 10000} $mode]
  set held [regexp -line "^set_case_analysis [dict get {func 0 shift 1} $mode] \\\[get_ports \\{scan_en\\}\\\]" [read_file $sdc]]
  set delays [regexp -all -line {^set_(input|output)_delay } [read_file $sdc]]
  puts "sdc ${name}_$mode: clk period $period ps, scan_en held [expr {$held ? "as the mode needs" : "wrongly or not at all"}], $delays port delays"
  if {abs($period - $expected) > 0.01} { fault "${name}_$mode.sdc gives clk a period of $period ps, not $expected" }
  if {!$held} { fault "${name}_$mode.sdc does not hold scan_en for $mode" }
  if {$delays == 0} { fault "${name}_$mode.sdc has no port delay" }
}
exit $faults
