# Clock nets over the library's fanout limit get one more level of buffers
#
# The tree builder roots each gated clock in one buffer that drives all of its clusters: in r18 at
# global route, 13 tree roots drove 16 or 32 buffers against the limit of 8, and repair_design leaves
# clock nets alone. The sinks of such a net are halved along the longer side of their box until each
# group is within the limit, and each group gets a buffer of the driver's master at its centre,
# driven from the old net. Every sink of the net gains the same stage, so the spread inside the
# tree stays as it was; the timing repair that follows sees the later arrival.

namespace eval rie_fanout {
  proc sink_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
  }

  # Halves a list of {iterm x y} along the longer side until each part has at most limit members
  proc split_groups {sinks limit} {
    if {[llength $sinks] <= $limit} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {([llength $sorted] + 1) / 2}]
    return [concat [split_groups [lrange $sorted 0 $half-1] $limit] \
      [split_groups [lrange $sorted $half end] $limit]]
  }
}

proc rie_split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT" && $iterm ne $driver)} {
        lappend sinks [list $iterm {*}[rie_fanout::sink_xy $iterm]]
      }
    }
    if {[llength $sinks] <= $limit} continue
    set master [[$driver getInst] getMaster]
    set input [lindex [lmap mterm [$master getMTerms] {
      expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
    }] 0]
    set output [[$driver getMTerm] getName]
    set groups [rie_fanout::split_groups $sinks $limit]
    set index 0
    foreach group $groups {
      # Backslashes of escaped brackets are left out: the SPEF reader rejects them in a name
      set name [string map {\\ "" / _ . _ \[ _ \] _} "clkfan_[$net getName]_$index"]
      set buffer [odb::dbInst_create $block $master $name]
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set group_net [odb::dbNet_create $block "${name}_net"]
      $group_net setSigType CLOCK
      [$buffer findITerm $input] connect $net
      [$buffer findITerm $output] connect $group_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      incr index
      incr added
    }
    puts [format "clock fanout: %s, %d sinks in %d groups" [$net getName] [llength $sinks] [llength $groups]]
    incr split
  }
  puts "clock fanout: $split clock nets split, $added buffers added"
  return $added
}


# Register clock pins with a slow edge on the routed database move to a leaf buffer
# The clock tree stage moves register clock pins off branch nets by their slew on placement
# estimates (over 0.12 ns at slow). In r33 that left u_drain.dir_burst_address[6] on
# clknet_7_77__leaf_clk_core_regs, a level-7 branch net that feeds five leaf buf_16 cells from a
# driver about 400 um away. Its estimate was 0.108 ns; routed, the net carries 0.283 pF and 1.29 kohm,
# and the pin reads 0.423 ns at slow with the stage's extraction and 374.14 ps at typical in sign-off,
# where 150 ps is allowed. Here the extracted slews decide: a register clock pin over the threshold
# moves to the nearest leaf buffer of its own tree that drives fewer than limit pins, and both nets
# are routed again with the rest of the change. Typical slews run at about 0.72 of the slow ones, so
# 0.15 ns at slow keeps about 40 ps from the limit.
proc rie_move_routed_clock_sinks {limit threshold} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} { dict lappend leaves $tree $inst }
  }
  set slow {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match RM_* $master] || [string match *lgcp* $master]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $threshold} { lappend slow [list $pin $slew] }
  }
  set moved 0
  foreach entry $slow {
    lassign $entry pin slew
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    # Branch nets are named clknet_L_N__leaf_TREE, leaf nets clknet_leaf_N_TREE
    if {![regexp {_leaf_(?:[0-9]+_)?(.+)$} [$net getName] -> tree] || ![dict exists $leaves $tree]} {
      utl::warn FLW 74 "eco: [get_full_name $pin] ([format %.3f $slew] ns) is on [$net getName], of no known tree"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach inst [dict get $leaves $tree] {
      set leaf_net [[$inst findITerm X] getNet]
      if {$leaf_net eq $net || [llength [$leaf_net getITerms]] > $limit} continue
      lassign [$inst getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::warn FLW 75 "eco: no leaf buffer of $tree has room for [get_full_name $pin]"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "eco: clock sink %s (%.3f ns) from %s to %s, %.1f um away" [get_full_name $pin] $slew \
      [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
  puts "eco: $moved register clock pins moved to leaf buffers"
  return $moved
}
