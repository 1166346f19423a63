proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "RESET_PORTS FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "RESET_PORTS FAIL: no file $path"
    exit 1
  }
  return $path
}

set corner [setting RESET_PORTS_CORNER]
set bound_ps [setting RESET_PORTS_BOUND_PS]

# LIBRARIES AND DESIGN
foreach library [setting RESET_PORTS_LIBERTY] {
  read_liberty [need_file $library]
}
read_verilog [need_file [setting RESET_PORTS_TOP_NETLIST]]
read_verilog [need_file [setting RESET_PORTS_SLICE_NETLIST]]
link_design pacer
set ::env(SIGNOFF_MODE) func
read_sdc [need_file [setting RESET_PORTS_SDC]]
read_spef [need_file [setting RESET_PORTS_TOP_SPEF]]
foreach slice [get_cells -filter "ref_name == pacer_slice" *] {
  read_spef -path [get_full_name $slice] [need_file [setting RESET_PORTS_SLICE_SPEF]]
}

# FALL OF EACH RESET AT ITS PORTS
# The timer passes no clear arc unless told to, and the SDC's bound of the reset pins ends at the
# synchronizers' clear pins. With the arcs on, each pin's fall is traced through the clear of its
# synchronizer to the outputs that the synchronizer gates, and the latest arrival at each output,
# from the pin, is held to the bound.
sta::set_preset_clr_arcs_enabled 1
set faults 0
foreach pair [setting RESET_PORTS_PAIRS] {
  lassign [split $pair :] reset outputs
  foreach name [split $outputs ,] {
    foreach port [get_ports $name] {
      set paths [find_timing_paths -from [get_ports $reset] -to $port -path_delay max -sort_by_slack]
      if {[llength $paths] == 0} {
        puts "reset_ports: $reset -> [get_full_name $port] no path"
        incr faults
        continue
      }
      set points [get_property [lindex $paths 0] points]
      set arrival [get_property [lindex $points end] arrival]
      set verdict [expr {$arrival <= $bound_ps ? "ok" : "over"}]
      if {$verdict ne "ok"} { incr faults }
      puts [format "reset_ports: %s -> %s %.1f ps at %s (%s)" $reset [get_full_name $port] $arrival $corner $verdict]
    }
  }
}
if {$faults > 0} {
  puts "RESET_PORTS FAIL: $faults outputs with no path or over $bound_ps ps at $corner"
  exit 1
}
puts "RESET_PORTS PASS: every output within $bound_ps ps of its reset pin's fall at $corner"
