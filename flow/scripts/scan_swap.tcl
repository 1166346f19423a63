# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same size and flavour, under the same name, with SE on
# scan_en. SI stays open until the chains are stitched after global placement. SDFH has only QN,
# as DFFHQN, so the function keeps its polarity and the chains invert at every stage.
set block [ord::get_db_block]
set db [ord::get_db]
set keep_plain [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} continue
  set plain 0
  foreach pattern $keep_plain {
    if {[string match $pattern $name]} { set plain 1 }
  }
  if {$plain} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} { error "scan_swap.tcl: no scan twin for $master_name" }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_en
  if {$status ne "NONE"} {
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped for scan flops, $kept kept plain"
