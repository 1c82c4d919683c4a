# Bad copies of a placed database for the floorplan checker's self-test: one macro rotated, one pin moved,
# one chain ending on a synchronizer's first stage, one supply rail without vias
source [file join [file dirname [info script]] plan.tcl]

read_db $::env(RIE_DB)
set block [ord::get_db_block]
set out $::env(RIE_SELFTEST_DIR)

# S2 turned to R0, its pins facing away from the staging channel
lassign [lrange $plan::macros 12 14] label master pattern
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { set macro $inst }
}
set planned [$macro getOrient]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
write_db $out/rotated_macro.odb
$macro setPlacementStatus PLACED
$macro setOrient $planned
$macro setPlacementStatus FIRM

# One AXI4 pin moved out of the spine, over S0
set bpin [lindex [[$block findBTerm m_axi_awaddr[0]] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
set shift [expr {$x0 - [[$block getCoreArea] xMin] - 100 * [$block getDbUnitsPerMicron]}]
odb::dbBox_destroy $box
set moved [odb::dbBox_create $bpin $layer [expr {$x0 - $shift}] $y0 [expr {$x1 - $shift}] $y1]
write_db $out/moved_pin.odb
odb::dbBox_destroy $moved
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1

# The first stage of the fabric reset synchronizer moved to the scan_out end of its chain
source [file join [file dirname [info script]] scan_trace.tcl]
set stage [$block findInst {u_fabric_reset.stage$_DFF_PN0_}]
foreach chain [[$block getDft] getScanChains] {
  regexp {([0-9]+)$} [$chain getName] -> index
  set order [rie_scan_trace $index 100000]
  set position [lsearch -exact $order $stage]
  if {$position < 0} continue
  set after [lindex $order [expr {$position + 1}]]
  set last [lindex $order end]
  set stage_in [[$stage findITerm SCD] getNet]
  set stage_out [[$stage findITerm Q] getNet]
  set last_out [[$last findITerm Q] getNet]
  set port_in [rie_scan_out_input $index $last_out]
  [$after findITerm SCD] disconnect
  [$after findITerm SCD] connect $stage_in
  $port_in disconnect
  $port_in connect $stage_out
  [$stage findITerm SCD] disconnect
  [$stage findITerm SCD] connect $last_out
}
write_db $out/chain_end_on_stage.odb

# The VDD rail nearest the core's middle cut off from its straps
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set rail_y ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$rail_y eq "" || abs($y - $middle) < abs($rail_y - $middle)} { set rail_y $y }
  }
}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} continue
    set via [$box getTechVia]
    set via_name [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
    if {[string match via1_* $via_name] && [$box yMin] <= $rail_y && [$box yMax] >= $rail_y} { odb::dbSBox_destroy $box }
  }
}
write_db $out/unfed_rail.odb
