# Detailed routing, antennas and fill of the ECO stage, in a session of its own
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]
source $::env(RIE_FLOW_DIR)/slack_report.tcl
source $::env(RIE_FLOW_DIR)/eco_common.tcl

# Router settings of the routing stage
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/6_eco_route_drc.rpt
lappend route_args -verbose 1 -drc_report_iter_step 5 -output_drc $drc_report

# The router writes its report of the violations left at the end, empty when there are none
proc rie_route {route_args drc_report} {
  file delete -force $drc_report
  log_cmd detailed_route {*}$route_args
  if {![file exists $drc_report]} { utl::error FLW 63 "eco: the router wrote no report $drc_report" }
}

# Signal nets named in the router's report of the violations left
proc rie_drc_nets {block drc_report} {
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set violations [regexp -all -line {^violation type:} $text]
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> srcs]} continue
    foreach src $srcs {
      if {![regexp {^net:(.+)$} $src -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { utl::error FLW 64 "eco: net $name of $drc_report is not in the database" }
      if {![$net isSpecial]} { dict set nets $name $net }
    }
  }
  return [list $violations $nets]
}

rie_route $route_args $drc_report

# Antennas, while check_antennas finds any: three rounds, as the routing stage takes (r18: 73, then 7,
# then none). In r26 the loop asked repair_antennas, which answers true after a round that finds
# nothing, and routed a third time for 12 minutes.
set figures [open $::env(REPORTS_DIR)/eco_slack.txt a]
set cell_count [llength [$block getInsts]]
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  log_cmd repair_antennas
  rie_route $route_args $drc_report
}
puts $figures "Antenna diodes after detailed routing: [expr {[llength [$block getInsts]] - $cell_count}]"

# Violations that the router leaves: the signal nets that it names lose their wires, get a new global
# route and are routed again, two rounds at most. In r26's ECO the router left one short on Metal5,
# a new net against a VDD strap; a trial that rerouted that net alone ended with none.
for {set round 1} {1} {incr round} {
  lassign [rie_drc_nets $block $drc_report] violations nets
  puts $figures "Router's violations left: $violations, on signal nets [dict keys $nets]"
  if {!$violations} break
  if {$round > 2 || ![dict size $nets]} {
    utl::error FLW 65 "eco: $violations routing violations left, see $drc_report"
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  source $::env(RIE_FLOW_DIR)/global_route_pre.tcl
  log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  rie_route $route_args $drc_report
  if {[check_antennas]} {
    log_cmd repair_antennas
    rie_route $route_args $drc_report
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed -verbose]} { utl::error FLW 31 "eco: the design has unrouted nets" }

# Fill
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set ::clock_tree_built 1
read_sdc $::env(RIE_SDC)
set_propagated_clock [all_clocks]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing of the routed change
source $::env(LAYER_PARASITICS_FILE)
set after_spef [rie_extract $::env(RESULTS_DIR)/6_1_fill.odb $::env(OBJECTS_DIR)/6_eco_after]
dict for {corner file} $after_spef { rie_read_spef $corner $file }
rie_figures $figures "Routed, after the ECO"
close $figures

# Another round while setup at the slow corner or hold at either corner is missed, or a driver is
# over its capacitance limit with the margin
source $::env(RIE_FLOW_DIR)/eco_electrical.tcl
set misses {}
foreach {corner side} {slow max slow min fast min} {
  set slack [sta::worst_slack -$side -corner $corner]
  if {$slack < 0} { lappend misses [format "%s %s %.3f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack] }
}
# This reads the scaled copies of the SPEF, so it comes after the slacks
set over [rie_capacitance_margin_violators $after_spef]
if {[llength $over]} { lappend misses "capacitance with margin [dict keys $over]" }
file delete -force $::env(OBJECTS_DIR)/6_eco_again
if {[llength $misses]} {
  set channel [open $::env(OBJECTS_DIR)/6_eco_again w]
  puts $channel [join $misses ", "]
  close $channel
}
