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

