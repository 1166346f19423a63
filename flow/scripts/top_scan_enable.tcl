# SCAN ENABLE TO THE SLICES
# The four slices take scan_en on their south edge, up to 450 um from its pin on the west edge,
# and their timing views want it some 450 ps before the clock. A buffer beside the pin drives the
# slice pins alone, so that their branch is buffered as one long wire and not through the tree
# of the top's own scan flops. It goes in before placement, while scan_en is still one net.
set block [ord::get_db_block]
set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == pacer_slice"] -filter "name == scan_en"]
if {[llength $slice_pins] != 4} { error "top_scan_enable.tcl: expected 4 slice scan_en pins" }

set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set x [expr {[ord::dbu_to_microns [$port_box xMax]] + 2.0}]
set y [ord::dbu_to_microns [$port_box yMin]]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $slice_pins -location [list $x $y] \
  -buffer_name slice_scan_en -net_name slice_scan_en
