# SLICE PINS
# Every pin is on the south edge, between the two macro columns, in the order of the data flow:
# scan inputs, the op interface, clock and reset, the successor, scan outputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {$::env(PIN_EDGE_MARGIN)}]
set left [expr {double([$die xMin]) / $dbu + $margin}]
set right [expr {double([$die xMax]) / $dbu - $margin}]

set order {}
foreach pattern {scan_in* scan_en op_valid op_data* op_ready rst_n clk op_done succ_valid succ_time* succ_flow* scan_out*} {
  foreach port [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]] {
    lappend order $port
  }
}
if {[llength $order] != [llength [get_ports *]]} { error "slice_pins.tcl: some ports have no place in the pin order" }

set_io_pin_constraint -region bottom:$left-$right -pin_names $order
set_io_pin_constraint -group -order -pin_names $order
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
