source [file join [file dirname [info script]] top_slice_clock.tcl]

# BOUNDARY REGISTERS
# The top's flops and latches that exchange data with each slice, as the targets check takes
# them. A slice's own registers are taken at its clk pin plus the longest clock path of its
# timing view. On release 1.1 the skew read so came out 8 to 9 ps under the targets check's,
# which clocks the slice's boundary registers in its own netlist.
set slices {}
foreach slice [get_cells -filter "ref_name == pacer_slice" *] {
  set pins {}
  foreach pin [slice_partner_clock_pins $slice] {
    if {[regexp {^(ASYNC_)?(S?DF|DHL|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
  }
  lappend slices [list $slice $pins]
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e20} { error "eco2_boundary.tcl: [get_full_name $pin] is not clocked" }
  return $arrival
}

# Per slice: name, earliest and latest top register, slice registers, skew (ps, slow corner)
proc boundary {} {
  set rows {}
  foreach entry $::slices {
    lassign $entry slice pins
    set arrivals [lmap pin $pins {late_arrival $pin}]
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    set clock_pin [get_pins [get_full_name $slice]/clk]
    set slew [get_property $clock_pin slew_max_rise]
    set lib $::env(SLICE_VIEWS)/pacer_slice_slow.lib
    set inside [expr {[late_arrival $clock_pin] + [slice_view_insertion $lib $slew]}]
    set skew [expr {max($late - $inside, $inside - $early)}]
    lappend rows [list [get_full_name $slice] $early $late $inside $skew]
  }
  return $rows
}

proc worst_skew {} {
  tcl::mathfunc::max {*}[lmap row [boundary] {lindex $row 4}]
}

# Labels start with the step's name.
proc report_boundary {label} {
  foreach row [boundary] {
    lassign $row name early late inside skew
    puts [format "%s %s top %.1f to %.1f, slice %.1f, skew %.1f ps" $label $name $early $late $inside $skew]
  }
}

