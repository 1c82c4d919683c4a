# Buffer trees for the test enable, the test mode and the two reset nets
#
# repair_design leaves these nets, each with thousands of loads across the die, as chains of buf_1
# and buf_2 cells, which took 4.7 ns to reach the far registers in r11. Their budgets count from the
# mean register arrival, so that left under 4 ns of the 8.0 ns bound. Here each net's buffers are
# taken out and the loads are regrouped by place into a tree of at most eight loads a buffer.

# Loads behind the repair's buffers, and those buffers
proc rie_tree_loads {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] && [regexp {^(fanout|wire|split|place|rebuffer|max_length|max_cap|load_slew)} [$inst getName]]} {
      lassign [rie_tree_loads [[$inst findITerm X] getNet]] inner inner_buffers
      lappend loads {*}$inner
      lappend buffers $inst {*}$inner_buffers
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

proc rie_tree_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

# Split a group of loads in two along its longer side
proc rie_tree_split {iterms} {
  set points [lmap iterm $iterms { concat $iterm [lrange [$iterm getAvgXY] 1 2] }]
  set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $index $points] { lindex $point 0 }]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# A buffer for a group of loads, and below it up to eight subgroups
proc rie_tree_build {name iterms} {
  set block [ord::get_db_block]
  set groups [list $iterms]
  if {[llength $iterms] > 8} {
    while {[llength $groups] < 8} {
      set largest [lindex [lsort -integer -decreasing -index 0 [lmap group $groups { list [llength $group] $group }]] 0 1]
      set index [lsearch -exact $groups $largest]
      set groups [lreplace $groups $index $index {*}[rie_tree_split $largest]]
    }
  }
  set master [expr {[llength $iterms] <= 8 ? "sg13g2_buf_4" : [llength $iterms] <= 512 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $net
  lassign [rie_tree_centre $iterms] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[llength $iterms] <= 8} {
    foreach iterm $iterms { $iterm connect $net }
  } else {
    set count 0
    foreach group $groups {
      set child [rie_tree_build ${name}_$count $group]
      [$child findITerm A] connect $net
      incr count
    }
  }
  return $buffer
}

proc rie_control_tree {root_net name} {
  set block [ord::get_db_block]
  lassign [rie_tree_loads $root_net] loads buffers
  foreach iterm $loads { $iterm disconnect }
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && ![llength [$output getITerms]]} { odb::dbNet_destroy $output }
  }
  set top [rie_tree_build $name $loads]
  [$top findITerm A] connect $root_net

  # The first buffer stands by the driver, so that the weak driver sees no long wire
  lassign [[$root_net getFirstOutput] getAvgXY] found x y
  $top setLocation $x $y
  puts "control tree $name: [llength $loads] loads, [llength $buffers] buffers taken out"
}

# Roots: the input buffer of each test pin, and the output of each reset synchronizer's bypass mux
set block [ord::get_db_block]
set roots {}
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend roots [[$inst findITerm X] getNet] $port }
    }
  }
}
foreach unit {u_core_reset u_fabric_reset} {
  set stage [$block findInst "${unit}.released\$_DFF_PN0_"]
  if {$stage eq "NULL"} { utl::error FLW 41 "control trees: no ${unit}.released register" }
  foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} { lappend roots [[$inst findITerm X] getNet] $unit }
  }
}
if {[llength $roots] != 8} { utl::error FLW 42 "control trees: [expr {[llength $roots] / 2}] roots found, 4 expected" }
foreach {net name} $roots { rie_control_tree $net "ctrltree_$name" }
