# Gate on the globally placed database, run under ORFS (make run) for the stage environment

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
file delete -force $report_dir/place_check.ok $report_dir/place_check.fail

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Constraints as written, where an unmatched name is only a warning to the reader
utl::teeStringBegin
set sdc_error [catch {read_sdc $::env(SDC_FILE)} sdc_message]
set sdc_log [utl::teeStringEnd]
if {$sdc_error} { fail "sdc: $sdc_message" }
foreach line [split $sdc_log \n] {
  if {[regexp {\[(WARNING|ERROR) STA-} $line]} { fail "sdc: $line" }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Every endpoint constrained, every register clocked
utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} { fail "check_setup: [lindex [split $setup_log \n] 0]" }

# Every supply pin on a supply net of its own kind
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_supply] <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$open_supply > 10} { fail "[expr {$open_supply - 10}] more unconnected supply pins" }

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "check_power_grid $net: $message" }
}

source $::env(RIE_FLOW_DIR)/slack_report.tcl

set figures [open $report_dir/place_figures.txt w]
report_slack $figures "Global placement as saved"

# Utilization: cells over the rows left after the macros and halos are cut out
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}] }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts $figures [format "Utilization %.1f%% (cells %.0f um2 over rows %.0f um2)" \
  [expr {100.0 * $cell_area / $row_area}] [expr {$cell_area / $dbu2}] [expr {$row_area / $dbu2}]]

# Unbuffered reset and scan enable trees make the saved slack meaningless, so the design is also
# judged after the buffering that the resize step will do, in this session only
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
estimate_parasitics -placement
report_slack $figures "After repair_design in this session (not saved)"
close $figures
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_dir/place_paths.txt
puts [read [set channel [open $report_dir/place_figures.txt]]][close $channel]

# Macros placed, fixed, on the manufacturing grid and inside the core. check_placement judges every
# instance whatever its status, so the cells of this session's copy are legalized before it runs.
set grid [[$block getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro [$inst getName] is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
}
if {[llength $macros] != 10} { fail "[llength $macros] macros found, 10 expected" }
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[catch {detailed_placement} message]} { fail "detailed_placement: $message" }
if {[catch {check_placement -verbose} message]} { fail "check_placement: $message" }

# Verdict, as a file because make run pipes the session through tee
if {[llength $failures]} {
  set channel [open $report_dir/place_check.fail w]
  puts $channel [join $failures \n]
  close $channel
  puts "place_check: [llength $failures] failures"
} else {
  close [open $report_dir/place_check.ok w]
  puts "place_check: passed"
}
