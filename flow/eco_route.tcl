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
lappend route_args -verbose 1 -drc_report_iter_step 5 -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt

log_cmd detailed_route {*}$route_args

# Antennas
set figures [open $::env(REPORTS_DIR)/eco_slack.txt a]
set cell_count [llength [$block getInsts]]
# Three rounds, as the routing stage takes (r18: 73, then 7, then none)
for {set round 1} {$round <= 3 && [repair_antennas]} {incr round} { log_cmd detailed_route {*}$route_args }
puts $figures "Antenna diodes after detailed routing: [expr {[llength [$block getInsts]] - $cell_count}]"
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
dict for {corner file} [rie_extract $::env(RESULTS_DIR)/6_1_fill.odb $::env(OBJECTS_DIR)/6_eco_after] {
  rie_read_spef $corner $file
}
rie_figures $figures "Routed, after the ECO"
close $figures
