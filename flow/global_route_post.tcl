# Figures on global-route parasitics, which decide whether detailed routing starts
source $::env(RIE_FLOW_DIR)/slack_report.tcl
estimate_parasitics -global_routing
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
