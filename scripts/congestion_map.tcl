# Global routing congestion of one database, a value a GCell for scripts/heat_picture.py
read_db $::env(RIE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Routing layers and capacity as the flow sets them
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/fastroute.tcl
source $flow_dir/global_route_pre.tcl

# Global routing as the flow runs it. The map is wanted most when routing is congested, so
# -allow_congestion keeps global_route from stopping there.
# Pin access needs a legal placement: on a global placement it finds no access points and runs for
# hours, so RIE_PIN_ACCESS=0 leaves it out there.
if {![info exists ::env(RIE_PIN_ACCESS)] || $::env(RIE_PIN_ACCESS)} { pin_access }
global_route -congestion_report_file $::env(RIE_CONGESTION_REPORT) \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# GCell grid. The heat map commands of the GUI have no data in a session without a window, so
# usage and capacity are read from the grid that global_route leaves in the block.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "congestion_map: global_route left no GCell grid" }
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]

set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {$level >= $bottom && $level <= $top} { lappend layers $layer }
}

# A GCell's value is that of its fuller direction, all layers of the direction together, as the
# GUI's map shows it. Usage counts the tracks that blockages take, so macros read full.
set out [open $::env(RIE_OUT) w]
set macros {}
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts $out "macro [$inst getName] [join [lindex $macros end]]"
}

foreach layer $layers {
  set name [$layer getName]
  set direction($name) [$layer getDirection]
  set capacity($name) 0
  set usage($name) 0
  set overflow($name) 0
  set over($name) 0
}
set fullest {}
for {set x 0} {$x < $columns} {incr x} {
  for {set y 0} {$y < $rows} {incr y} {
    array set tile_capacity {HORIZONTAL 0 VERTICAL 0}
    array set tile_usage {HORIZONTAL 0 VERTICAL 0}
    set tile_overflow 0
    set worst {-1 - 0 0}
    foreach layer $layers {
      set name [$layer getName]
      set layer_capacity [$grid getCapacity $layer $x $y]
      set layer_usage [$grid getUsage $layer $x $y]
      set capacity($name) [expr {$capacity($name) + $layer_capacity}]
      set usage($name) [expr {$usage($name) + $layer_usage}]
      set tile_capacity($direction($name)) [expr {$tile_capacity($direction($name)) + $layer_capacity}]
      set tile_usage($direction($name)) [expr {$tile_usage($direction($name)) + $layer_usage}]
      if {$layer_usage > $layer_capacity} {
        set overflow($name) [expr {$overflow($name) + $layer_usage - $layer_capacity}]
        set tile_overflow [expr {$tile_overflow + $layer_usage - $layer_capacity}]
        incr over($name)
      }
      if {$layer_usage == 0} continue
      set ratio [expr {$layer_capacity > 0 ? 100.0 * $layer_usage / $layer_capacity : 1e9}]
      if {$ratio > [lindex $worst 0]} { set worst [list $ratio $name $layer_usage $layer_capacity] }
    }
    set value -1
    foreach side {HORIZONTAL VERTICAL} {
      if {$tile_capacity($side) == 0} continue
      set value [expr {max($value, 100.0 * $tile_usage($side) / $tile_capacity($side))}]
    }
    if {$value < 0} continue
    set x0 [lindex $xs $x]
    set y0 [lindex $ys $y]
    set x1 [lindex $xs [expr {$x + 1}]]
    set y1 [lindex $ys [expr {$y + 1}]]
    puts $out [format "tile %d %d %d %d %.2f" $x0 $y0 $x1 $y1 $value]

    # Macros block their tracks and so read full; they count among the worst only with overflow
    set on_macro 0
    foreach macro $macros {
      lassign $macro left lower right upper
      if {$x0 < $right && $x1 > $left && $y0 < $upper && $y1 > $lower} { set on_macro 1 }
    }
    if {$on_macro && $tile_overflow == 0} continue
    lappend fullest [list $tile_overflow $value {*}[lrange $worst 1 end] $x $y]
  }
}
close $out

# Summary for the run record
set pitch [expr {([lindex $xs 1] - [lindex $xs 0]) / double($units)}]
set lines [list "Global routing congestion of $::env(RIE_DB)" \
  [format "%d x %d GCells of %.2f um, %s to %s" $columns $rows $pitch \
    $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)] \
  "usage counts blocked tracks, so it is more than the router's demand" \
  [format "  %-10s %10s %10s %7s %9s %7s" layer capacity usage usage% overflow GCells]]
set totals {0 0 0 0}
foreach layer $layers {
  set name [$layer getName]
  set share [expr {$capacity($name) > 0 ? 100.0 * $usage($name) / $capacity($name) : 0.0}]
  lappend lines [format "  %-10s %10.0f %10.0f %6.2f%% %9.0f %7d" $name $capacity($name) $usage($name) \
    $share $overflow($name) $over($name)]
  set totals [lmap sum $totals value [list $capacity($name) $usage($name) $overflow($name) $over($name)] {
    expr {$sum + $value}
  }]
}
lassign $totals total_capacity total_usage total_overflow total_over
lappend lines [format "  %-10s %10.0f %10.0f %6.2f%% %9.0f %7d" total $total_capacity $total_usage \
  [expr {100.0 * $total_usage / max(1, $total_capacity)}] $total_overflow $total_over]
lappend lines [format "overflow total %.0f tracks in %d GCell layers" $total_overflow $total_over]
lappend lines "worst GCells, overflow first, then by map value:" \
  [format "  %8s %8s %8s %6s  %s" "x um" "y um" overflow value "fullest layer"]
set fullest [lsort -real -decreasing -index 0 [lsort -real -decreasing -index 1 $fullest]]
foreach entry [lrange $fullest 0 9] {
  lassign $entry tile_overflow value name layer_usage layer_capacity x y
  lappend lines [format "  %8.2f %8.2f %8.0f %5.1f%%  %s %.0f / %.0f" [expr {[lindex $xs $x] / double($units)}] \
    [expr {[lindex $ys $y] / double($units)}] $tile_overflow $value $name $layer_usage $layer_capacity]
}

set report [open $::env(RIE_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
