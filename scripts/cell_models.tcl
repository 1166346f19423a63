#!/usr/bin/env tclsh
# usage: cell_models.tcl OUTPUT MODEL_FILE...
# The kit ships its behavioural models for the RVT cells only, and repeats the same primitives in
# every file. Each primitive is kept once, and each cell is written again under its LVT and SLVT
# names, which have the same function.
if {[llength $argv] < 2} {
  puts stderr "usage: cell_models.tcl OUTPUT MODEL_FILE..."
  exit 2
}
set output [lindex $argv 0]
set sources [lrange $argv 1 end]

set primitives {}
set modules {}
set text "`timescale 1ns/1ps\n"
foreach source $sources {
  set handle [open $source]
  set lines [split [read $handle] "\n"]
  close $handle

  set block {}
  set kind ""
  foreach line $lines {
    if {$kind eq ""} {
      if {[regexp {^\s*(primitive|module)\s+(\w+)} $line -> kind name]} {
        set block [list $line]
      }
      continue
    }
    lappend block $line
    if {[regexp "^\\s*end$kind\\M" $line]} {
      set body [join $block "\n"]
      if {$kind eq "primitive"} {
        if {$name ni $primitives} {
          lappend primitives $name
          append text $body "\n"
        }
      } elseif {![dict exists $modules $name]} {
        dict set modules $name $body
      }
      set kind ""
    }
  }
  if {$kind ne ""} {
    puts stderr "cell_models.tcl: $source ends inside $kind $name"
    exit 1
  }
}

# CELLS IN EVERY FLAVOUR
set cells 0
dict for {name body} $modules {
  append text $body "\n"
  incr cells
  if {[regexp {^(\w+)_ASAP7_75t_R$} $name -> base]} {
    foreach flavour {L SL} {
      set twin ${base}_ASAP7_75t_$flavour
      if {[dict exists $modules $twin]} continue
      regsub "module\\s+$name\\M" $body "module $twin" copy
      append text $copy "\n"
      incr cells
    }
  }
}
if {$cells == 0} {
  puts stderr "cell_models.tcl: no cell models read"
  exit 1
}

file mkdir [file dirname $output]
set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "cell_models: $cells cells, [llength $primitives] primitives in $output"
