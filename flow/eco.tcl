# Rounds
# Called without ECO_ROUND, this script runs the rounds, each in a session of its own: the first on
# the routing stage's database, each further one on the result of the one before with that round's
# extraction, while the routed result misses setup or hold at either corner or has a driver over its
# capacitance limit, three rounds at most.
# In r27's first round the repair read +0.085 ns of setup on placement estimates of the changed
# nets, and the routed result -0.073 ns (14 endpoints, u_staging): a fanout split of repair_design
# put a buf_2 in front of a critical load, and no repair saw its extracted load.
if {![info exists ::env(ECO_ROUND)]} {
  source $::env(RIE_FLOW_DIR)/eco_parasitics.tcl
  set objects $::env(OBJECTS_DIR)
  set again $objects/6_eco_again
  set db $::env(ECO_DB)
  set spef_dir $::env(ECO_SPEF_DIR)
  close [open $::env(REPORTS_DIR)/eco_slack.txt w]
  for {set round 1} {$round <= 3} {incr round} {
    file delete -force $again
    set log $::env(LOG_DIR)/6_eco_round$round.log
    puts "eco: round $round on $db, parasitics of $spef_dir, log $log"
    if {[catch {
      exec env ECO_ROUND=$round ECO_DB=$db ECO_SPEF_DIR=$spef_dir $::env(OPENROAD_EXE) -no_init -exit \
        -threads $::env(NUM_CORES) $::env(RIE_FLOW_DIR)/eco.tcl > $log 2>@1
    } message]} {
      utl::error FLW 67 "eco: round $round failed, see $log"
    }
    if {![file exists $again] || $round == 3} break
    set keep $objects/round$round
    file delete -force $keep
    file mkdir $keep
    file rename $::env(RESULTS_DIR)/6_1_fill.odb $keep/6_1_fill.odb
    file rename $objects/6_eco_after_slow.spef $keep/slow.spef
    file rename $objects/6_eco_after_fast.spef $keep/fast.spef
    set channel [open $keep/database.sha256 w]
    puts $channel [rie_database_hash $keep/6_1_fill.odb]
    close $channel
    set db $keep/6_1_fill.odb
    set spef_dir $keep
  }
  puts [read [set channel [open $::env(REPORTS_DIR)/eco_slack.txt]]][close $channel]
  if {[file exists $again]} { puts "eco: after round $round: [read [set channel [open $again]]][close $channel]" }
  exit
}
set round $::env(ECO_ROUND)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $::env(RIE_FLOW_DIR)/slack_report.tcl

source $::env(RIE_FLOW_DIR)/eco_common.tcl
source $::env(RIE_FLOW_DIR)/eco_parasitics.tcl
source $::env(RIE_FLOW_DIR)/global_route_pre.tcl

# Sign-off's own extraction (or the last round's) when it is of this database, else the same here
set spef_files {}
if {[rie_parasitics_of $::env(ECO_SPEF_DIR) $::env(ECO_DB)]} {
  foreach corner $::env(CORNERS) {
    set found [lindex [glob -nocomplain -directory $::env(ECO_SPEF_DIR) ${corner}*.spef] 0]
    if {$found ne ""} { dict set spef_files $corner $found }
  }
}
puts "eco: parasitics of [expr {[dict size $spef_files] == [llength $::env(CORNERS)] ? $::env(ECO_SPEF_DIR) : {this session's extraction}}]"
if {[dict size $spef_files] != [llength $::env(CORNERS)]} {
  set spef_files [rie_extract $::env(ECO_DB) $::env(OBJECTS_DIR)/6_eco_before]
}
source $::env(LAYER_PARASITICS_FILE)
source $::env(RIE_FLOW_DIR)/eco_electrical.tcl
set margin_pins [rie_capacitance_margin_violators $spef_files]
dict for {corner file} $spef_files { rie_read_spef $corner $file }

# Constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(RIE_SDC)
set_propagated_clock [all_clocks]

set figures [open $::env(REPORTS_DIR)/eco_slack.txt a]
puts $figures "Round $round"
rie_figures $figures "Routed, before the ECO"

# Snapshot of cells and of each signal net's pins
remove_fillers
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc rie_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

set pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins [$net getName] [rie_pins $net] }
}

# Setup repair
# On a routed database repair_timing takes the parasitics of each net it changes from incremental
# global routing, which stops with RSZ-0074 or GRT-0703 at the first resized driver. With the routing
# hidden from it, changed nets get placement estimates and the others keep their extracted parasitics.
est::set_parasitics_src placement
rename design_is_routed rie_design_is_routed
proc design_is_routed {args} { return 0 }
set_dont_use $::env(DONT_USE_CELLS)

# Register clock pins with a slow edge first and clock nets over the fanout limit, which
# repair_design does not touch; then slew, capacitance and fanout, so that setup repair sees the
# buffered nets
source $::env(RIE_FLOW_DIR)/clock_fanout.tcl
rie_move_routed_clock_sinks 8 0.15
rie_split_clock_fanout 8
log_cmd repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
puts "eco: [rie_repair_capacitance $margin_pins] drivers over their capacitance limit or margin mended"
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# Rebuffering can leave chains of single-fanout buf_1 cells on a path, as after the clock tree. They
# are taken out and the repair is run again without new buffers.
set chain {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
  set loads [lsearch -all -inline -not -exact [[[$inst findITerm X] getNet] getITerms] [$inst findITerm X]]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set next_in_chain [expr {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]}]
  set after_chain [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]}]
  if {$next_in_chain || $after_chain} { lappend chain [$inst getName] }
}
puts "eco: [llength $chain] rebuffer cells in chains"
if {[llength $chain]} {
  remove_buffers {*}$chain
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,clone,split" \
    -verbose
}

# Hold repair
rie_repair_hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
rename design_is_routed {}
rename rie_design_is_routed design_is_routed

# A diode for each SRAM pin whose net a repair split off from its diode (macro_diodes.tcl); it is
# placed with the new cells below
source $::env(RIE_FLOW_DIR)/macro_diodes.tcl
rie_macro_diodes

# Placement of new and resized cells only
proc rie_lock {{cells {}}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict size $cells] && (![dict exists $cells $name]
      || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName])} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc rie_unlock {locked} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked [rie_lock $cells]
log_cmd detailed_placement
rie_unlock $locked
check_placement -verbose
rie_report_diode_reach

rie_figures $figures "After repair, changed nets estimated"

# Changed cells, and the wires of every net whose pins changed or moved
set added 0
set resized 0
set moved 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  } else {
    lassign [dict get $cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
  }
}
set removed [expr {[dict size $cells] - ([llength [$block getInsts]] - $added)}]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne [rie_pins $net]} { dict set changed_nets $name $net }
}
set unrouted 0
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
set changes "Cells: $added added, $removed removed, $resized resized, $moved moved; nets: [dict size $changed_nets] to route,\
  $unrouted of them unrouted"
puts "eco: $changes"
puts $figures $changes

# Global routing of the unrouted nets
# Incremental global routing stops on the repair's first resized driver (GRT-0703). A plain
# global_route on this database routes only the nets that have no wires, and keeps the guides of
# the others.
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Antennas of the new routes, judged on their global routes so that the diodes go in before detailed
# routing. In the first ECO runs the diodes came after it, and the second detailed route, which
# starts over from the router's first pass, stood at 366 violations after 45 minutes.
# On a database where other nets are routed, repair_antennas leaves on each net without wires the
# wires that it builds from the global routes to judge them (seen in a session on r26's routed
# database: three nets unrouted, global_route, then repair_antennas gave all three wires). The
# detailed router then takes them for routed nets: in r26's ECO and in the first trial of this fix
# it stopped on pin access (DRT-1231) at pins of such nets, the output of a new buf_16 of the clock
# fanout split and the scan data input of a register behind a new hold buffer, with over 14,000
# violations in its first pass. Those wires are taken out again, so that the router routes the
# changed nets along their guides.
proc rie_repair_antennas_on_guides {} {
  set block [ord::get_db_block]
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} { lappend unrouted $net }
  }
  set cell_count [llength [$block getInsts]]
  log_cmd repair_antennas -iterations 3
  set destroyed 0
  foreach net $unrouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires built from global routes taken out of $destroyed of [llength $unrouted] unrouted nets"
  return [expr {[llength [$block getInsts]] - $cell_count}]
}
set diodes [rie_repair_antennas_on_guides]
puts $figures "Antenna diodes on global routes: $diodes"


# Detailed routing in a session of its own
# The router can stop with DRT-1231 (a pin without access point) in its first pass. After that error
# it keeps its state in the session: a second detailed_route there started from 93,367 violations
# (trials of this stage on r08). So each attempt runs in a fresh session from the written database.
# After a stop, only the nets of the named pins lose their wires, get a new global route and are
# routed with the rest of the change in the next attempt. In r26 the stage routed every signal net
# again along its guides after the first stop instead: that took 1 h 48 min and cost 0.113 ns of
# setup, the new routes of untouched nets differing from the extracted ones that the repair read.
# The stops of r26 came from the wires that repair_antennas leaves (above).
close $figures
set max_attempts 8
proc rie_pin_net {block pin} {
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set mterm_name [string range $pin [expr {$slash + 1}] end]
  foreach name [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $name]
    if {$slash > 0 && $inst ne "NULL"} {
      set iterm [$inst findITerm $mterm_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
  }
  foreach name [list $pin [string map {\\ {}} $pin]] {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { return [$bterm getNet] }
  }
  return NULL
}
for {set attempt 1} {1} {incr attempt} {
  set stem $::env(OBJECTS_DIR)/6_eco_grt
  orfs_write_db $stem.odb
  set log $::env(LOG_DIR)/6_eco_round${round}_route_$attempt.log
  set status [catch {
    exec env ECO_ROUTE_DB=$stem.odb $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
      $::env(RIE_FLOW_DIR)/eco_route.tcl > $log 2>@1
  } message]
  if {!$status} break
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {$attempt == $max_attempts || ![string match *DRT-1231* $text]} {
    utl::error FLW 32 "eco: detailed routing failed in attempt $attempt, see $log"
  }
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} continue
    set net [rie_pin_net $block $pin]
    if {$net eq "NULL" || [$net isSpecial]} {
      utl::error FLW 61 "eco: attempt $attempt stopped on pin access of $pin, which has no signal net here"
    }
    puts "eco: attempt $attempt stopped on pin access of $pin (net [$net getName])"
    dict set nets [$net getName] $net
  }
  if {![dict size $nets]} { utl::error FLW 62 "eco: no pin parsed from the DRT-1231 lines of $log" }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  rie_repair_antennas_on_guides
  set figures [open $::env(REPORTS_DIR)/eco_slack.txt a]
  puts $figures "Attempt $attempt stopped on pin access; unrouted for the next: [dict keys $nets]"
  close $figures
}
puts [read [set channel [open $::env(REPORTS_DIR)/eco_slack.txt]]][close $channel]
