source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $::env(RIE_FLOW_DIR)/slack_report.tcl

source $::env(RIE_FLOW_DIR)/eco_common.tcl
source $::env(RIE_FLOW_DIR)/global_route_pre.tcl

# Sign-off's own extraction when it is newer than the database, else the same here
set spef_files {}
foreach corner $::env(CORNERS) {
  set found [lindex [glob -nocomplain -directory $::env(ECO_SPEF_DIR) ${corner}*.spef] 0]
  if {$found ne "" && [file mtime $found] > [file mtime $::env(ECO_DB)]} { dict set spef_files $corner $found }
}
if {[dict size $spef_files] != [llength $::env(CORNERS)]} {
  set spef_files [rie_extract $::env(ECO_DB) $::env(OBJECTS_DIR)/6_eco_before]
}
source $::env(LAYER_PARASITICS_FILE)
dict for {corner file} $spef_files { rie_read_spef $corner $file }

# Constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(RIE_SDC)
set_propagated_clock [all_clocks]

set figures [open $::env(REPORTS_DIR)/eco_slack.txt w]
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

# Clock nets over the fanout limit first, which repair_design does not touch; then slew,
# capacitance and fanout, so that setup repair sees the buffered nets
source $::env(RIE_FLOW_DIR)/clock_fanout.tcl
rie_split_clock_fanout 8
log_cmd repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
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
set cell_count [llength [$block getInsts]]
log_cmd repair_antennas -iterations 3
puts $figures "Antenna diodes on global routes: [expr {[llength [$block getInsts]] - $cell_count}]"


# Detailed routing in a session of its own
# The router can stop with DRT-1231 (a pin without access point) in its first pass, on pins of nets
# that the ECO did not touch, one or two pins a try. After that error it keeps its state in the
# session: a second detailed_route there started from 93,367 violations (trials of this stage on
# r08). So each attempt runs in a fresh session from the written database.
# On r18 the first attempt stopped on one scan data pin, and a second with that pin's net unrouted
# stopped on two other pins. Chasing pins costs about 12 minutes a try, so the second attempt
# routes every signal net again along the guides that the database keeps, which are the routing
# stage's for untouched nets and this stage's for the changed ones. In r18's ECO a third attempt,
# from a new global route of every net, routed clean in 2 h 16 min at four threads, but its new
# routes broke 333 antenna rules; keeping the guides keeps the routing stage's diodes valid. A new
# global route stays as the third attempt.
close $figures
for {set attempt 1} {1} {incr attempt} {
  set stem $::env(OBJECTS_DIR)/6_eco_grt
  orfs_write_db $stem.odb
  set log $::env(LOG_DIR)/6_eco_route_$attempt.log
  set status [catch {
    exec env ECO_ROUTE_DB=$stem.odb $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
      $::env(RIE_FLOW_DIR)/eco_route.tcl > $log 2>@1
  } message]
  if {!$status} break
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {$attempt == 3 || ![string match *DRT-1231* $text]} {
    utl::error FLW 32 "eco: detailed routing failed in attempt $attempt, see $log"
  }
  foreach line [split $text \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      puts "eco: attempt $attempt stopped on pin access of $pin"
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  if {$attempt == 1} {
    puts "eco: every signal net routed again along its guides ($unrouted nets)"
  } else {
    puts "eco: every signal net routed again from a new global route ($unrouted nets)"
    log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
    log_cmd repair_antennas -iterations 3
  }
}
puts [read [set channel [open $::env(REPORTS_DIR)/eco_slack.txt]]][close $channel]
