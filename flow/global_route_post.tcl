# Repair on global-route parasitics in rounds (grt_repair.tcl), then the figures on global-route
# parasitics, which decide whether detailed routing starts
source $::env(RIE_FLOW_DIR)/slack_report.tcl
source $::env(RIE_FLOW_DIR)/grt_repair.tcl
estimate_parasitics -global_routing
set rounds [open $::env(REPORTS_DIR)/grt_rounds.txt w]
rie_figures $rounds "Global route, before repair"
for {set round 1} {$round <= $::env(RIE_GRT_ROUNDS)} {incr round} { rie_grt_round $round $rounds }
close $rounds
puts [read [set channel [open $::env(REPORTS_DIR)/grt_rounds.txt]]][close $channel]
# A diode for each SRAM pin whose net a round split off from its diode (macro_diodes.tcl)
source $::env(RIE_FLOW_DIR)/macro_diodes.tcl
log_cmd global_route -start_incremental
rie_legalize_diodes [rie_macro_diodes]
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_diodes.rpt
log_cmd estimate_parasitics -global_routing
# The flow wrote the guides before this hook; detailed routing follows the rounds' routes
write_guides $::env(RESULTS_DIR)/route.guide

set figures [open $::env(REPORTS_DIR)/grt_slack.txt w]
report_slack $figures "Global route, after repair"

foreach corner {slow fast} {
  set failing [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]]
  puts $figures [format "  hold %-5s WNS %8.3f ns  failing endpoints %d" $corner \
    [sta::worst_slack -min -corner $corner] $failing]
}
foreach check {slew capacitance} {
  if {[catch {sta::max_${check}_violation_count} count]} { set count "not counted ($count)" }
  puts $figures "  max $check violations: $count"
}

# sta::max_fanout_violation_count ends the session with a segmentation fault here (r16 lost its
# global-route database to it), so fanout is counted from the violator report
report_check_types -max_fanout -violators > $::env(REPORTS_DIR)/grt_fanout.txt
set channel [open $::env(REPORTS_DIR)/grt_fanout.txt]
set count [regexp -all -line {\(VIOLATED\)$} [read $channel]]
close $channel
puts $figures "  max fanout violations: $count"
close $figures
puts [read [set channel [open $::env(REPORTS_DIR)/grt_slack.txt]]][close $channel]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/grt_paths.txt
