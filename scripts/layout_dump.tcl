# Boxes of the placed database for the layout picture: die, macros, cells by unit, pins
read_db $::env(RIE_DB)
set out [open $::env(RIE_DUMP) w]
set block [ord::get_db_block]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set coords "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [$inst getName] $coords"
    continue
  }

  # Unit = first level of the flattened name; tree, repair, fill and tie cells have none, though
  # a tree buffer's name can hold the dotted name of the clock gate it follows
  set parts [split [$inst getName] .]
  if {[llength $parts] < 2 || ![string match u_* [lindex $parts 0]]} continue
  puts $out "cell [lindex $parts 0] $coords"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
