source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $::env(RIE_FLOW_DIR)/slack_report.tcl

# Parasitics
# Sign-off writes '|' between the parts of a name when a name holds '/'
proc rie_read_spef {corner file} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  log_cmd read_spef -corner $corner $file
  sta::set_path_divider /
}

# Extraction as sign-off runs it: cut resistances of the technology LEF in place of the flow's
# set_layer_rc values, which the database holds, and the nominal capacitance scaled by 1.12 at the
# slow corner and 0.88 at the fast one. It runs in a session of its own, because the extractor
# rewrites the wires it reads, and the router then stops on them (DRT-1010).
proc rie_extract {odb stem} {
  set channel [open $stem.tcl w]
  puts $channel [list read_db $odb]
  puts $channel {
    set layer ""
    foreach line [split [read [set lef [open $::env(TECH_LEF)]]][close $lef] \n] {
      if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
        set layer [[ord::get_db_tech] findLayer $name]
      } elseif {[regexp {^\s*END\s} $line]} {
        set layer ""
      } elseif {$layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT"
        && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        $layer setResistance $ohms
      }
    }
    define_process_corner -ext_model_index 0 X
  }
  puts $channel [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $channel [list write_spef $stem.spef]
  close $channel
  log_cmd exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $stem.tcl > $stem.log 2>@1

  set files {}
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $stem.spef > ${stem}_$corner.spef
    dict set files $corner ${stem}_$corner.spef
  }
  file delete $stem.spef
  return $files
}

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

# Slack at both corners, with the slow corner's by clock and unit
proc rie_figures {channel title} {
  puts $channel $title
  foreach corner $::env(CORNERS) {
    puts $channel [format "  %-4s setup WNS %7.3f ns  TNS %10.3f ns    hold WNS %7.3f ns  TNS %9.3f ns" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  report_slack $channel "  by clock and unit, slow corner"
  flush $channel
}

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

# Slew, capacitance and fanout first, so that setup repair sees the buffered nets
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
log_cmd repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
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
source $::env(RIE_FLOW_DIR)/global_route_pre.tcl
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Antennas of the new routes, judged on their global routes so that the diodes go in before detailed
# routing. In the first ECO runs the diodes came after it, and the second detailed route, which
# starts over from the router's first pass, stood at 366 violations after 45 minutes.
set cell_count [llength [$block getInsts]]
log_cmd repair_antennas -iterations 3
puts $figures "Antenna diodes on global routes: [expr {[llength [$block getInsts]] - $cell_count}]"

# Detailed routing with the routing stage's arguments
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5 -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt

# The router can stop at its pin access with DRT-1231, on a pin of a net that the ECO did not touch,
# when the old wires leave it no access point. Those nets' wires go too, and the router runs again.
proc rie_detailed_route {route_args stem} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set log $::env(LOG_DIR)/${stem}_$attempt.log
    if {![catch {tee -file $log [list detailed_route {*}$route_args]} message]} return
    if {$message ne "DRT-1231" || $attempt == 3} { error $message }
    set nets {}
    foreach line [split [read [set channel [open $log]]][close $channel] \n] {
      if {![string match *DRT-1231* $line]} continue
      set words [lmap word [regexp -all -inline {\S+} $line] { string trim $word ".,;:()'\"" }]
      foreach word $words previous [concat {{}} $words] {
        set net "NULL"
        if {$previous eq "net"} {
          set net [$block findNet $word]
        } elseif {[string match */* $word] && [set iterm [$block findITerm $word]] ne "NULL"} {
          set net [$iterm getNet]
        }
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { lappend nets $net }
      }
    }
    if {![llength $nets]} { error "eco: no net named in the DRT-1231 messages of $log" }
    foreach net [lsort -unique $nets] {
      puts "eco: unrouting [$net getName] for its pin access"
      odb::dbWire_destroy [$net getWire]
    }
    log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  }
}

rie_detailed_route $route_args 6_eco_route

# Antennas, with the diodes placed as in the routing stage
set cell_count [llength [$block getInsts]]
set repaired [repair_antennas]
puts $figures "Antenna diodes: [expr {[llength [$block getInsts]] - $cell_count}]"
if {$repaired} {
  rie_detailed_route $route_args 6_eco_antenna_route
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed -verbose]} { utl::error FLW 31 "eco: the design has unrouted nets" }

# Fill
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing of the routed change
dict for {corner file} [rie_extract $::env(RESULTS_DIR)/6_1_fill.odb $::env(OBJECTS_DIR)/6_eco_after] {
  rie_read_spef $corner $file
}
rie_figures $figures "Routed, after the ECO"
close $figures
puts [read [set channel [open $::env(REPORTS_DIR)/eco_slack.txt]]][close $channel]
