# Macro placement from the floorplan table, with halos and placement blockages
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set halo [expr {round($plan::halo * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

foreach {label master pattern side row orient} $plan::macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "$label: [llength $found] instances of $master match $pattern"
  }
  set inst [lindex $found 0]

  lassign [plan::macro_location $master $side $row] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "$label [$inst getName] $orient at $x $y"

  # Halo (left, bottom, right and top widths), and a blockage over the macro and its halo clipped to the core
  set box [$inst getBBox]
  odb::dbBox_create $inst $halo $halo $halo $halo
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}] $inst
}
