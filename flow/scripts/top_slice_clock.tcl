# SLICE CLOCK OFFSETS
# A slice's registers are clocked at the arrival on its clk pin plus the longest clock tree path
# of its timing view, taken at the pin's clock slew. Nearly all of its registers sit near that
# longest path. The offset of a slice is that time less the mean clock arrival at the top
# registers that exchange data with it.

# Late arrival of the rising clk edge at a pin, in ps, at one corner
proc slice_clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(clk \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} { return $late }
  return ""
}

# Longest clock tree path of a view at a clock slew in ps, rising edge
proc slice_view_insertion {lib_file slew} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  regexp {time_unit : "1(\w+)"} $text -> unit
  set scale [dict get {ps 1.0 ns 1000.0} $unit]
  set at [string first "timing_type : max_clock_tree_path" $text]
  set arc [string range $text $at end]
  if {$at < 0 || ![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $arc -> template values]} {
    error "slice_view_insertion: no max_clock_tree_path in $lib_file"
  }
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp {index_1\("([^"]+)"} [string range $text $at end] -> index]} {
    error "slice_view_insertion: no index for $template in $lib_file"
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  set slew [expr {$slew / $scale}]
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {($y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)) * $scale}]
}

# Clock pins of the top registers that launch into a slice or capture from it
proc slice_partner_clock_pins {slice} {
  set slice_name [get_full_name $slice]
  set data_pins {}
  foreach pin [get_pins -of_objects $slice] {
    if {[regexp {/(clk|scan_en|scan_in[^/]*|scan_out[^/]*)$} [get_full_name $pin]]} { continue }
    lappend data_pins $pin
  }
  set clock_pins {}
  set seen [dict create]
  foreach pin $data_pins {
    if {[get_property $pin direction] eq "input"} {
      set ends [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set ends [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach end $ends {
      if {[get_property $end is_port]} { continue }
      set cell [get_cells -of_objects $end]
      set name [get_full_name $cell]
      if {[dict exists $seen $name] || [get_property $cell ref_name] eq "pacer_slice"} { continue }
      dict set seen $name 1
      set clock [get_pins -of_objects $cell -filter "is_clock == 1" -quiet]
      if {[llength $clock] == 1} { lappend clock_pins $clock }
    }
  }
  return $clock_pins
}

# Offset of a slice against its partners at one corner, in ps, with the figures behind it
proc slice_clock_offset {slice partners lib_file corner} {
  set pin [get_pins [get_full_name $slice]/clk]
  set at [slice_clock_arrival $pin $corner]
  set slew [get_property $pin slew_max_rise]
  set insertion [slice_view_insertion $lib_file $slew]
  set total 0.0
  set count 0
  foreach partner $partners {
    set arrival [slice_clock_arrival $partner $corner]
    if {$arrival eq ""} { continue }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} { error "slice_clock_offset: no clocked partner of [get_full_name $slice]" }
  set mean [expr {$total / $count}]
  return [list [expr {$at + $insertion - $mean}] $at $insertion $mean $count]
}
