# Scan chains restitched by clock leaf, once the tree is built
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_trace.tcl]

# Cost of a scan hop: its Manhattan length, a penalty when it changes clock leaf, and a charge for
# the clock skew that hold repair would have to cover
proc rie_distance {a b} {
  lassign $a x0 y0 leaf0 arrival0
  lassign $b x1 y1 leaf1 arrival1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0) + ($leaf0 ne $leaf1 ? $::rie_leaf_penalty : 0) \
    + $::rie_skew_cost * abs($arrival1 - $arrival0)}]
}

# Chains as the netlist holds them, checked against the stitcher's record before anything changes
set chains [dict create]
foreach chain [[$block getDft] getScanChains] {
  regexp {([0-9]+)$} [$chain getName] -> index
  set recorded {}
  foreach partition [$chain getScanPartitions] {
    foreach list [$partition getScanLists] {
      foreach scan_inst [$list getScanInsts] { lappend recorded [$scan_inst getInst] }
    }
  }
  set traced [rie_scan_trace $index [llength $recorded]]
  if {[lsort $traced] ne [lsort $recorded]} {
    utl::error FLW 53 "scan: chain_$index has [llength $traced] registers between its ports, [llength $recorded] recorded"
  }
  dict set chains $index $traced
}

# A leaf change costs as much as 100 um of scan wire, and every picosecond of skew 5 um. Registers
# of one leaf farther apart than the sink cluster diameter are separate stops, because some gated
# leaves in u_staging spread six registers over 500 um.
set units [$block getDbUnitsPerMicron]
set ::rie_leaf_penalty [expr {100 * $units}]
set ::rie_skew_cost [expr {5000 * $units}]
set reach [expr {$::env(CTS_CLUSTER_DIAMETER) * $units}]

# Clock arrival of every register at the fast corner, with the tree as built
estimate_parasitics -placement
set arrival [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  dict set arrival [sta::sta_to_db_inst [get_cells -of_objects $pin]] [get_property $pin arrival_min_rise]
}

set total_before 0
set total_after 0
set removed 0
dict for {index traced} $chains {
  # Registers by the buffer that drives their clock pin
  set leaf_of [dict create]
  set place [dict create]
  foreach flop $traced {
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $arrival $flop]} {
      utl::error FLW 54 "scan: [$flop getName] has no clock arrival"
    }
    set leaf [[$driver getInst] getName]
    dict set leaf_of $flop $leaf
    set box [$flop getBBox]
    dict set place $flop [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      $leaf [dict get $arrival $flop]]
  }

  # The end registers keep their places, so the port nets stay as they are and the stitcher's rule on
  # synchronizer first stages still holds at both ends
  set first [lindex $traced 0]
  set last [lindex $traced end]
  set groups [dict create]
  foreach flop [lrange $traced 1 end-1] { dict lappend groups [dict get $leaf_of $flop] $flop }

  # Stops: registers of one leaf, linked while they are within reach of each other
  set stops {}
  dict for {leaf flops} $groups {
    while {[llength $flops]} {
      set members [list [lindex $flops 0]]
      set flops [lrange $flops 1 end]
      for {set i 0} {$i < [llength $members]} {incr i} {
        set here [dict get $place [lindex $members $i]]
        set far {}
        foreach flop $flops {
          if {[rie_distance $here [dict get $place $flop]] <= $reach} {
            lappend members $flop
          } else {
            lappend far $flop
          }
        }
        set flops $far
      }
      set x 0.0
      set y 0.0
      set time 0.0
      foreach flop $members {
        lassign [dict get $place $flop] flop_x flop_y - flop_time
        set x [expr {$x + $flop_x}]
        set y [expr {$y + $flop_y}]
        set time [expr {$time + $flop_time}]
      }
      set size [llength $members]
      lappend stops [list [expr {$x / $size}] [expr {$y / $size}] $leaf [expr {$time / $size}] $members]
    }
  }

  # Stop order: nearest neighbour from the scan_in end, then 2-opt with both ends held. Moves span
  # at most 200 stops, which keeps a chain to a few seconds.
  set open $stops
  set tour {}
  set here [dict get $place $first]
  while {[llength $open]} {
    set best 0
    set best_distance Inf
    for {set i 0} {$i < [llength $open]} {incr i} {
      set distance [rie_distance $here [lindex $open $i]]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set here [lindex $open $best]
    lappend tour $here
    set open [lreplace $open $best $best]
  }
  set points [list [dict get $place $first] {*}$tour [dict get $place $last]]
  set count [llength $tour]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      set before_i [lindex $points [expr {$i - 1}]]
      set point_i [lindex $points $i]
      set edge_i [rie_distance $before_i $point_i]
      for {set j [expr {$i + 1}]} {$j <= min($count, $i + 200)} {incr j} {
        set point_j [lindex $points $j]
        set after_j [lindex $points [expr {$j + 1}]]
        set gain [expr {$edge_i + [rie_distance $point_j $after_j] - [rie_distance $before_i $point_j] \
          - [rie_distance $point_i $after_j]}]
        if {$gain > 1} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set point_i [lindex $points $i]
          set edge_i [rie_distance $before_i $point_i]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }

  # Within a stop, registers by their place along the way from the stop before to the stop after
  set order [list $first]
  for {set i 1} {$i <= $count} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points [expr {$i + 1}]] x1 y1
    set keyed {}
    foreach flop [lindex $points $i 4] {
      lassign [dict get $place $flop] x y
      lappend keyed [list [expr {($x - $x0) * ($x1 - $x0) + ($y - $y0) * ($y1 - $y0)}] $flop]
    }
    foreach entry [lsort -real -index 0 $keyed] { lappend order [lindex $entry 1] }
  }
  lappend order $last
  if {[lsort $order] ne [lsort $traced]} {
    utl::error FLW 55 "scan: chain_$index reordered to [llength $order] registers from [llength $traced]"
  }

  # Restitch: each scan data pin onto the output net of the register before it. The stitcher's
  # record keeps its old order, because odb cannot take scan instances out of a list. Its members
  # and end registers still hold.
  set dropped {}
  for {set i 1} {$i < [llength $order]} {incr i} {
    set pin [[lindex $order $i] findITerm SCD]
    set net [[[lindex $order [expr {$i - 1}]] findITerm Q] getNet]
    if {$net eq "NULL"} { utl::error FLW 55 "scan: [[lindex $order [expr {$i - 1}]] getName] has no output net" }
    if {[$pin getNet] eq $net} continue
    lappend dropped [$pin getNet]
    $pin disconnect
    $pin connect $net
  }

  # Buffers left driving nothing are taken out, back to the register
  while {[llength $dropped]} {
    set net [lindex $dropped 0]
    set dropped [lrange $dropped 1 end]
    if {[llength [$net getBTerms]] || [llength [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} continue
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL" && [lsearch -exact $dropped $input] < 0} { lappend dropped $input }
  }

  # The restitched chain, read back from the netlist
  if {[rie_scan_trace $index [llength $order]] ne $order} {
    utl::error FLW 56 "scan: chain_$index does not read back in the planned order"
  }

  foreach stage {before after} sequence [list $traced $order] {
    set same 0
    set length 0.0
    set skew 0.0
    for {set i 1} {$i < [llength $sequence]} {incr i} {
      lassign [dict get $place [lindex $sequence [expr {$i - 1}]]] x0 y0 leaf0 arrival0
      lassign [dict get $place [lindex $sequence $i]] x1 y1 leaf1 arrival1
      if {$leaf0 eq $leaf1} { incr same }
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
      set skew [expr {max($skew, 1000.0 * ($arrival1 - $arrival0))}]
    }
    set ${stage}_same $same
    set ${stage}_length [expr {$length / $units}]
    set ${stage}_skew $skew
  }
  set total_before [expr {$total_before + $before_length}]
  set total_after [expr {$total_after + $after_length}]
  puts [format "scan: chain_%d %d registers, %d leaves in %d stops, same-leaf neighbours %d to %d,\
 hops %.0f to %.0f um, capture clock late by up to %.0f to %.0f ps" $index [llength $order] [dict size $groups] $count \
    $before_same $after_same $before_length $after_length $before_skew $after_skew]
}
puts [format "scan: register to register hops %.0f to %.0f um, %d buffers taken out" $total_before $total_after $removed]
