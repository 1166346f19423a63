set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Signal wire of the platform, kOhm and fF a um
set wire_res 0.0323151
set wire_cap 0.173323
set distances {0 5 10 15 20 25 30 35 40}
set spares {nand2 NAND2x1_ASAP7_75t_L inv1 INVx1_ASAP7_75t_L}

# LIBRARIES
# The spares are LVT. The driver and the load are the BUFx2 of the routed levels, which is RVT.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file {INVBUF_LVT SIMPLE_LVT INVBUF_RVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${file}_SS_nldm_*.lib.gz]
}

# NETLIST
# Every path starts at a port through a BUFx2 for a real slew. The reference path has the
# driver feed the load directly, and each spare path puts the spare between them with a leg of
# wire on each side.
set inputs {reference}
set outputs {reference_y}
set cells {}
append cells "  BUFx2_ASAP7_75t_R reference_pre (.A(reference), .Y(reference_a));\n"
append cells "  BUFx2_ASAP7_75t_R reference_driver (.A(reference_a), .Y(reference_b));\n"
append cells "  BUFx2_ASAP7_75t_R reference_load (.A(reference_b), .Y(reference_y));\n"
foreach {spare master} $spares {
  foreach distance $distances {
    set path ${spare}_$distance
    lappend inputs $path
    lappend outputs ${path}_y
    append cells "  BUFx2_ASAP7_75t_R ${path}_pre (.A($path), .Y(${path}_a));\n"
    append cells "  BUFx2_ASAP7_75t_R ${path}_driver (.A(${path}_a), .Y(${path}_out));\n"
    if {$spare eq "nand2"} {
      append cells "  $master ${path}_spare (.A(${path}_out), .B(side), .Y(${path}_back));\n"
    } else {
      append cells "  $master ${path}_spare (.A(${path}_out), .Y(${path}_back));\n"
    }
    append cells "  BUFx2_ASAP7_75t_R ${path}_load (.A(${path}_back), .Y(${path}_y));\n"
  }
}
set work [file join /tmp spare_reach.[pid]]
file mkdir $work
set handle [open $work/spare_reach.v w]
puts $handle "module spare_reach (side, [join [concat $inputs $outputs] {, }]);"
puts $handle "  input side, [join $inputs {, }];"
puts $handle "  output [join $outputs {, }];"
puts $handle $cells
puts $handle "endmodule"
close $handle
read_verilog $work/spare_reach.v
link_design spare_reach

# WIRES
# Each leg is a ladder of 1 um sections, so the timer sees the wire's own delay as well as its
# load. A path at distance 0 has no wire.
proc leg {handle net from to length} {
  global wire_res wire_cap
  puts $handle "*D_NET $net [format %.4f [expr {$length * $wire_cap}]]"
  puts $handle "*CONN\n*I $from O\n*I $to I"
  puts $handle "*CAP"
  for {set node 1} {$node <= $length} {incr node} {
    puts $handle "$node $net:$node $wire_cap"
  }
  puts $handle "*RES"
  set previous $from
  for {set node 1} {$node <= $length} {incr node} {
    puts $handle "$node $previous $net:$node $wire_res"
    set previous $net:$node
  }
  puts $handle "[expr {$length + 1}] $previous $to 0.0001"
  puts $handle "*END\n"
}

set handle [open $work/spare_reach.spef w]
puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"spare_reach\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\""
puts $handle "*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $handle "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
foreach {spare master} $spares {
  foreach distance $distances {
    if {$distance == 0} { continue }
    set path ${spare}_$distance
    leg $handle ${path}_out ${path}_driver:Y ${path}_spare:A $distance
    leg $handle ${path}_back ${path}_spare:Y ${path}_load:A $distance
  }
}
close $handle
read_spef $work/spare_reach.spef

# CONSTRAINTS
# The late derate of the levels' constraints at SS is kept, since the slack it is set against
# was read with it.
create_clock -name clk -period 1250
set_input_delay 0 -clock clk [get_ports $inputs]
set_case_analysis 1 [get_ports side]
set_load 4 [all_outputs]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# DELAYS
# The later of the rising and falling arrivals at the load's output, in ps, so that the load's
# own delay at the slower slew counts too
proc load_arrival {path} {
  set pin [get_pins ${path}_load/Y]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  return [expr {max($rise, $fall)}]
}

# Pin arrivals crash the timer until timing has been updated, so the worst slack is asked first.
worst_slack -max
set reference [load_arrival reference]
puts [format "%8s %8s %12s %12s %12s" spare d_um added_ps spare_ps wire_ps]
foreach {spare master} $spares {
  set at_zero [expr {[load_arrival ${spare}_0] - $reference}]
  foreach distance $distances {
    set added [expr {[load_arrival ${spare}_$distance] - $reference}]
    puts [format "%8s %8d %12.1f %12.1f %12.1f" $spare $distance $added $at_zero [expr {$added - $at_zero}]]
  }
}

file delete -force $work
