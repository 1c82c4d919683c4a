# SRAM clock branch, then timing repair against port budgets that follow the built tree
source [file join $::env(RIE_FLOW_DIR) plan.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set root [$block findNet [lindex $::rie_sram_clock_pins 0 2]]

proc rie_place_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set units [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc rie_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Mean register latency of the built tree at the slow corner
set ::clock_tree_built 1
read_sdc $::env(RIE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latencies {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "is_clock==1"] {
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if {[string match RM_* $master] || [string match *lgcp* $master]} continue
  lappend latencies [get_property $pin arrival_max_rise]
}
set register_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "cts: mean clk_core register latency %.3f ns over %d registers" $register_latency [llength $latencies]]

# One buffer beside each macro's clock pins
set leaves [dict create]
foreach pin $::rie_sram_clock_pins {
  lassign $pin inst_name pin_name
  dict lappend leaves $inst_name $pin_name
}
lassign [plan::core] core_x0 core_y0 core_x1 core_y1
set core_middle [expr {($core_x0 + $core_x1) / 2.0}]
set staging [dict create west {} east {}]
set two_port {}
dict for {inst_name pin_names} $leaves {
  set inst [$block findInst $inst_name]
  set x 0.0
  set y 0.0
  foreach pin_name $pin_names {
    lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
    set x [expr {$x + [plan::um $pin_x] / [llength $pin_names]}]
    set y [expr {$y + [plan::um $pin_y] / [llength $pin_names]}]
  }
  set leaf_name [string map {/ _ . _} "clkbuf_sram_$inst_name"]
  set leaf [rie_place_buffer $leaf_name sg13g2_buf_4 $x $y]
  set leaf_net [rie_clock_net "${leaf_name}_net"]
  [$leaf findITerm X] connect $leaf_net
  foreach pin_name $pin_names { [$inst findITerm $pin_name] connect $leaf_net }
  if {[[$inst getMaster] getName] eq $plan::sram_1p} {
    dict lappend staging [expr {$x < $core_middle ? "west" : "east"}] $leaf
  } else {
    lappend two_port [list $leaf $x $y]
  }
}

# The staging macros read in 6.9 ns at the slow corner, so they are fed straight from the clock pin
# through one buffer per spine and run about 2 ns ahead of the registers that take their data.
set spine [expr {[lindex [plan::master_size $plan::sram_2p] 0] + $plan::halo + 20.0}]
foreach side {west east} {
  set column_name "clkbuf_sram_$side"
  set x [expr {$side eq "west" ? $core_x0 + $spine : $core_x1 - $spine}]
  set column [rie_place_buffer $column_name sg13g2_buf_8 $x [expr {$core_y0 + 40.0}]]
  set column_net [rie_clock_net "${column_name}_net"]
  [$column findITerm A] connect $root
  [$column findITerm X] connect $column_net
  foreach leaf [dict get $staging $side] { [$leaf findITerm A] connect $column_net }
}

# The two-port macros are written by the lanes and the compactor in the same cycle as their
# registers, so they tap the ungated tree nearby, at the buffer that reaches them 0.3 ns ahead of
# the mean register. That keeps their input hold and leaves setup to their write paths.
set tap_target [expr {$register_latency - 0.45}]
set taps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(clkbuf|delaybuf)_.*_clk_core(_regs)?$} $name]} continue
  lappend taps [list $inst [get_property [get_pins $name/X] arrival_max_rise]]
}
foreach entry $two_port {
  lassign $entry leaf x y
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap inst arrival
    if {[llength [[[$inst findITerm X] getNet] getITerms]] > 8} continue
    lassign [$inst getLocation] tap_x tap_y
    set distance [expr {abs([plan::um $tap_x] - $x) + abs([plan::um $tap_y] - $y)}]
    if {$distance > 1000.0} continue
    set cost [expr {abs($arrival - $tap_target) + $distance / 2000.0}]
    if {$cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} { utl::error FLW 22 "cts: no clock buffer within 1,000 um of [$leaf getName]" }
  set tap_net [[$best findITerm X] getNet]
  [$leaf findITerm A] connect $tap_net
  puts "cts: [$leaf getName] taps [$best getName]"
}
global_connect

# Long branch wires get repeaters
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Register clock pins on a branch buffer's long wire move to a leaf buffer
# In r18 and r20 two registers missed the clock pin slew limit (150 ps at typ, 209 ps measured): the
# tree builder had hung them straight on level-7 branch buffers of the register tree, which drive
# 0.27 pF of wire. A register clock pin whose slew at the slow corner exceeds the threshold moves to
# the nearest leaf buffer of its own tree that has room under the fanout limit. On r18's database
# this took the two pins to 32 and 24 ps on placement estimates.
proc rie_move_slow_clock_sinks {limit threshold} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} continue
    lappend leaves [list $inst $tree]
  }
  set moved 0
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match RM_* $master] || [string match *lgcp* $master]} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $threshold} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { utl::error FLW 40 "cts: no pin [get_full_name $pin] in the database" }
    set net [$iterm getNet]
    if {![regexp {_leaf_(.+)$} [$net getName] -> tree]} {
      utl::warn FLW 41 "cts: [get_full_name $pin] ($slew ns) is on [$net getName], of no known tree"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
      lassign $leaf inst leaf_tree
      if {$leaf_tree ne $tree} continue
      set leaf_net [[$inst findITerm X] getNet]
      if {$leaf_net eq $net || [llength [$leaf_net getITerms]] > $limit} continue
      lassign [$inst getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::warn FLW 42 "cts: no leaf buffer of $tree has room for [get_full_name $pin]"
      continue
    }
    set leaf_net [[$best findITerm X] getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    incr moved
    puts [format "cts: clock sink %s (%.3f ns) from %s to %s, %.1f um away" [get_full_name $pin] $slew \
      [$net getName] [$leaf_net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  puts "cts: $moved clock sinks moved to leaf buffers"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
rie_move_slow_clock_sinks 8 0.12

# Scan chains follow the clock leaves, so that hold repair on the shift paths is left with the leaf to
# leaf hops
source $::env(RIE_FLOW_DIR)/scan_reorder.tcl

# Port budgets from the mean arrival of the built tree
read_sdc $::env(RIE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(RIE_FLOW_DIR)/slack_report.tcl
set figures [open $::env(REPORTS_DIR)/cts_slack.txt w]
report_slack $figures "Clock tree built, before repair"

# Setup repair works on the worst tenth of the failing endpoints for TNS: over all 26,000 of them
# it would take hours for little change in WNS
repair_timing -setup -repair_tns 10 -verbose

# Rebuffering can leave chains of single-fanout buf_1 cells on a path, which then sit on other
# paths' way too. They are taken out and the repair is run again without new buffers.
set chain {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
  set loads [lsearch -all -inline -not -exact [[[$inst findITerm X] getNet] getITerms] [$inst findITerm X]]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set next_in_chain [expr {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]}]
  set after_chain [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]}]
  if {$next_in_chain || $after_chain} { lappend chain [$inst getName] }
}
puts "cts: [llength $chain] rebuffer cells in chains"
if {[llength $chain]} {
  remove_buffers {*}$chain
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 10 -sequence "unbuffer,sizeup,swap,clone,split" -verbose
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack $figures "Clock tree built, after setup and hold repair"
close $figures
puts [read [set channel [open $::env(REPORTS_DIR)/cts_slack.txt]]][close $channel]
