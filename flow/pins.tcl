# Pin segments by interface, from the floorplan table
source [file join [file dirname [info script]] plan.tcl]

set side [dict create north top south bottom west left east right]
foreach {pattern edge segment} $plan::pins {
  set names [plan::ports $pattern]
  if {![llength $names]} { utl::error FLW 2 "pins: no port matches $pattern" }
  lassign [plan::segment $segment] lo hi
  set_io_pin_constraint -pin_names $names -region [dict get $side $edge]:[format %.2f $lo]-[format %.2f $hi]
}
