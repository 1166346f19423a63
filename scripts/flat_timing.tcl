proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FLAT FAIL: no file $path"
    exit 1
  }
  return $path
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]

# LIBRARIES
set libraries [setting FLAT_LIBERTY]
if {[llength $libraries] == 0} {
  puts "FLAT FAIL: no Liberty files for $corner"
  exit 1
}
foreach library $libraries {
  read_liberty [need_file $library]
}

# NETLISTS
# The top's netlist may hold a stub of the slice, so the slice's own netlist is read after it.
read_verilog [need_file [setting FLAT_TOP_NETLIST]]
read_verilog [need_file [setting FLAT_SLICE_NETLIST]]
link_design pacer

set slices [get_cells -filter "ref_name == pacer_slice" *]
if {[llength $slices] != 4} {
  puts "FLAT FAIL: [llength $slices] instances of pacer_slice in the top, where 4 are expected"
  exit 1
}

# PARASITICS
read_spef [need_file [setting FLAT_TOP_SPEF]]
set slice_spef [need_file [setting FLAT_SLICE_SPEF]]
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source [need_file [setting FLAT_SDC]]
set_propagated_clock [all_clocks]

# SLACK
set failed 0
foreach {kind delay} {setup max hold min} {
  set slack [sta::worst_slack_cmd $delay]
  if {$slack > 1e29} {
    puts "FLAT FAIL: no $kind paths in $mode at $corner"
    set failed 1
    continue
  }
  set slack_ns [expr {$slack * 1e9}]
  puts [format "FLAT %s %s %s worst slack %.3f ns" $kind $mode $corner $slack_ns]
  if {$slack_ns < 0} {
    report_checks -path_delay $delay -group_path_count 5 -format end
    report_checks -path_delay $delay -fields {slew cap fanout} -digits 3
    set failed 1
  }
}

# CLOCK AT THE SLICES
# Arrival of the rising clk edge at each slice's clock pin, for the cross-level skew figures.
if {$mode eq "func"} {
  set handle [open [setting FLAT_CLOCKS] w]
  foreach slice $slices {
    set pin [get_pins [get_full_name $slice]/clk]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e29} {
      puts "FLAT FAIL: no clock arrival at [get_full_name $pin]"
      set failed 1
      continue
    }
    set arrival_ns [expr {$arrival * [sta::unit_scale time] * 1e9}]
    puts $handle [format "%s %s %.4f" $corner [get_full_name $slice] $arrival_ns]
  }
  close $handle
}

# REGISTERS ACROSS EACH SLICE BOUNDARY
# Clock arrivals at the flip-flops and latches that launch into a slice's data pins or capture
# from them, on each side of the boundary. SRAMs and clock gates are left out, since they are
# clocked early on purpose and timed as such.
proc register_arrival {cell} {
  if {![regexp {^(ASYNC_)?(S?DF|DHL|DLL)} [get_property $cell ref_name]]} { return "" }
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1" -quiet] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e29} { return [expr {$arrival * [sta::unit_scale time] * 1e9}] }
  }
  return ""
}

if {$mode eq "func"} {
  set handle [open [setting FLAT_BOUNDARY] w]
  foreach slice $slices {
    set slice_name [get_full_name $slice]
    set sides [dict create top {} slice {}]
    set seen [dict create]
    foreach pin [get_pins -of_objects $slice] {
      if {[regexp {/(clk|scan_en|scan_in[^/]*|scan_out[^/]*)$} [get_full_name $pin]]} { continue }
      set ends [concat [get_fanin -to $pin -startpoints_only -flat] [get_fanout -from $pin -endpoints_only -flat]]
      foreach end $ends {
        if {[get_property $end is_port]} { continue }
        set cell [get_cells -of_objects $end]
        set cell_name [get_full_name $cell]
        if {[dict exists $seen $cell_name]} { continue }
        dict set seen $cell_name 1
        set arrival [register_arrival $cell]
        if {$arrival eq ""} { continue }
        set side [expr {[string first "$slice_name/" $cell_name] == 0 ? "slice" : "top"}]
        dict lappend sides $side $arrival
      }
    }
    foreach side {top slice} {
      set arrivals [dict get $sides $side]
      if {[llength $arrivals] == 0} {
        puts "FLAT FAIL: no $side register exchanges data with $slice_name"
        set failed 1
        continue
      }
      set total 0.0
      foreach arrival $arrivals { set total [expr {$total + $arrival}] }
      puts $handle [format "%s %s %s %d %.4f %.4f %.4f" $corner $slice_name $side [llength $arrivals] \
        [expr {$total / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  close $handle
}

if {$failed} {
  puts "FLAT FAIL $mode $corner"
  exit 1
}
puts "FLAT PASS $mode $corner"
