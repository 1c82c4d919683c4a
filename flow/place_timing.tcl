# Placed timing as the later stages will see it: the globally placed database
# with repair_design and repair_timing in this session, nothing saved

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(RIE_FLOW_DIR)/slack_report.tcl
set report_dir $::env(REPORTS_DIR)

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement
# The last gasp phase is kept. Without it repair_timing leaves the weak buffer trees of repair_design
# on most failing paths (run r06 compares both on one placement).
repair_timing -setup
estimate_parasitics -placement

set figures [open $report_dir/place_timing.txt w]
report_slack $figures "Global placement after repair_design and repair_timing (not saved)"
close $figures
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout} \
  > $report_dir/place_timing_paths.txt

# Worst paths into each unit, for the next round of RTL work
set units_report $report_dir/place_timing_units.txt
file delete -force $units_report
foreach unit {u_band_in u_config u_decoder u_lanes u_compactor u_staging u_drain u_axi u_merge u_packbits u_sheet_out} {
  set pins [get_pins -quiet -hierarchical "${unit}.*/D"]
  if {[llength $pins] == 0} continue
  set channel [open $units_report a]
  puts $channel "##### $unit"
  close $channel
  report_checks -to $pins -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout} >> $units_report
}
puts [read [set channel [open $report_dir/place_timing.txt]]][close $channel]
