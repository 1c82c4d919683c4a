# clk_core trunk on the upper layers, with a subtree for each region and kind of sink

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc rie_trunk_buffer {name net_name x y input} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $net
}

proc rie_centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Halve a group of sinks at the median of one coordinate (1 for x, 2 for y)
proc rie_halve {points index} {
  set sorted [lsort -real -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Sinks of a clock port's net by kind: registers, clock gates with a small gated net, and clock gates
# with 48 loads or more, whose subtrees are two to four levels deeper
proc rie_clock_sinks {net} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set sinks [dict create tap {} gate {} deep {}]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set inst [$iterm getInst]
    set kind tap
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      set kind [expr {$gated ne "NULL" && [llength [$gated getITerms]] >= 48 ? "deep" : "gate"}]
    }
    dict lappend sinks $kind [list $iterm [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  return $sinks
}

# A tap buffer at the centre of its sinks, which move to its output
proc rie_tap {name input sinks} {
  if {[llength $sinks] == 0} return
  set tap [rie_trunk_buffer clktrunk_$name $name {*}[rie_centre $sinks] $input]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $tap
  }
  lappend ::rie_clock_taps $name
  puts [format "clock trunk: %s, %d sinks around (%.0f, %.0f) um" $name [llength $sinks] {*}[rie_centre $sinks]]
}
set ::rie_clock_taps {}

# clk_core regions: halves by x, then each half by y
set port_net [$block findNet clk_core]
set sinks [rie_clock_sinks $port_net]
set everything [concat {*}[dict values $sinks]]
if {[llength $everything] < 1000} { utl::error FLW 23 "clock trunk: only [llength $everything] sinks on clk_core" }
set regions {}
foreach half [rie_halve $everything 1] { lappend regions {*}[rie_halve $half 2] }

# Trunk from the pin to the centre of the sinks, then one branch net to the region buffers
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $units}]
set trunk [rie_trunk_buffer clktrunk_pin clk_core_trunk [expr {$pin_x + 5.0}] [expr {$core_y0 + 10.0}] $port_net]
set branch [rie_trunk_buffer clktrunk_centre clk_core_branch {*}[rie_centre $everything] $trunk]

set index 0
foreach region $regions {
  set region_net [rie_trunk_buffer clktrunk_region$index clk_core_region$index {*}[rie_centre $region] $branch]
  set members [dict create]
  foreach sink $region { dict set members [lindex $sink 0] 1 }
  dict for {kind list} $sinks {
    rie_tap clk_core_${kind}$index $region_net [lmap sink $list {
      if {![dict exists $members [lindex $sink 0]]} continue
      set sink
    }]
  }
  incr index
}

# Twice the width and spacing on the trunk layers. The access layers keep the default rule, so the
# buffer pins stay reachable.
create_ndr -name clock_trunk -width {Metal4 0.4 Metal5 0.4 TopMetal1 3.28} \
  -spacing {Metal4 0.42 Metal5 0.42 TopMetal1 3.28}
foreach name {clk_core_trunk clk_core_branch} { assign_ndr -ndr clock_trunk -net $name }

# Subtrees below the taps, clk_fabric and every clock gate. A net behind a listed one gets no tree
# unless it is listed too, and only the register and gate halves of one listed net are balanced, so
# the taps are balanced in cts_post.tcl. clk_fabric has to be listed as well: a second call of the
# builder in the same session, for clk_fabric alone, stops with CTS-0065 on its delay tables.
set gated_nets {}
set roots [list {*}$::rie_clock_taps clk_fabric]
while {[llength $roots]} {
  set roots [lassign $roots name]
  foreach iterm [[$block findNet $name] getITerms] {
    if {![string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]] || [$iterm isOutputSignal]} continue
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if {$gated eq "NULL" || [$gated getName] in $gated_nets} continue
    lappend gated_nets [$gated getName]
    lappend roots [$gated getName]
  }
}
puts "clock trunk: [llength $::rie_clock_taps] taps, [llength $gated_nets] gated nets"

# The list goes in as one string: set_clock_nets looks up each word, with the escapes of the names
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -clk_nets [join [list {*}$::rie_clock_taps clk_fabric {*}$gated_nets]]]
