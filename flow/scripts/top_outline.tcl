# SIZES
# The flow sources hooks inside a procedure, so the sizes are kept in one global dictionary.
set ::top_sizes [dict create \
  edge_margin 5.0 \
  slice_channel 12.0 \
  port_halo 5.0 \
  core_inset 1.08 \
  ram_width 20.33 \
  ram_height 166.6 \
  ram_channel 10.0 \
  site_width 0.054 \
  row_height 0.27]

# The outline is the smallest 1.5:1 rectangle that holds the slice row and is as tall as a slice
# over an upright flow-table strip. Width beyond the slice row goes to the west and east ends.
proc top_outline {slice_width slice_height} {
  dict with ::top_sizes {}
  set row_width [expr {2 * $edge_margin + 4 * $slice_width + 3 * $slice_channel}]
  set stack_height [expr {3 * $edge_margin + $slice_height + $ram_height}]
  set height [expr {max($stack_height, $row_width / 1.5)}]
  set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
  set width [expr {ceil(1.5 * $height / $site_width - 1e-6) * $site_width}]
  set west_extra [expr {($width - $row_width) / 2}]
  return [dict merge $::top_sizes [dict create width $width height $height row_width $row_width \
    west_extra $west_extra]]
}

proc lef_macro_size {lef_file macro} {
  set handle [open $lef_file]
  set text [read $handle]
  close $handle
  set pattern "MACRO\\s+$macro\\s.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)"
  if {![regexp $pattern $text -> width height]} {
    error "no SIZE for $macro in $lef_file"
  }
  return [list $width $height]
}

# DIE AND CORE FOR MAKE
if {[info exists argv0] && [file tail $argv0] eq "top_outline.tcl"} {
  lassign $argv lef_file which
  set outline [top_outline {*}[lef_macro_size $lef_file pacer_slice]]
  set width [dict get $outline width]
  set height [dict get $outline height]
  set core_inset [dict get $::top_sizes core_inset]
  if {$which eq "die"} {
    puts [format "0 0 %.3f %.3f" $width $height]
  } else {
    puts [format "%.3f %.3f %.3f %.3f" $core_inset $core_inset \
      [expr {$width - $core_inset}] [expr {$height - $core_inset}]]
  }
}
