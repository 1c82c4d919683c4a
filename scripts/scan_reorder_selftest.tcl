# Scan reorder hook on the clock tree database and on two spoiled chains, run under ORFS (make run)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(RIE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set hook $::env(RIE_FLOW_DIR)/scan_reorder.tcl
set failed 0

# The database as built must pass; it also defines rie_scan_trace for the cases below
if {[catch {uplevel #0 [list source $hook]} message]} {
  puts "built: rejected ($message)"
  incr failed
} else {
  puts "built: accepted"
}

# Each spoiled chain must stop the hook before it changes anything, and is put back after
proc rie_spoil_case {name hook changes} {
  foreach change $changes {
    lassign $change pin net
    lappend undo [list $pin [$pin getNet]]
    $pin disconnect
    $pin connect $net
  }
  set status [catch {uplevel #0 [list source $hook]} message]
  foreach change $undo {
    lassign $change pin net
    $pin disconnect
    $pin connect $net
  }
  if {$status && [string match FLW-005* $message]} {
    puts "$name: rejected ($message)"
    return 0
  }
  puts "$name: not rejected ([expr {$status ? $message : {hook finished}}])"
  return 1
}

# Chain 3: two registers 5 apart trade their scan data nets, which cuts the 5 between them out
set chain [rie_scan_trace 3 100000]
set middle [expr {[llength $chain] / 2}]
set early [[lindex $chain $middle] findITerm SCD]
set late [[lindex $chain [expr {$middle + 5}]] findITerm SCD]
incr failed [rie_spoil_case swapped $hook [list [list $early [$late getNet]] [list $late [$early getNet]]]]

# Chain 5: one register left out, its successor fed from the register before it
set chain [rie_scan_trace 5 100000]
set middle [expr {[llength $chain] / 2}]
set skipped [[lindex $chain $middle] findITerm SCD]
set next [[lindex $chain [expr {$middle + 1}]] findITerm SCD]
incr failed [rie_spoil_case left_out $hook [list [list $next [$skipped getNet]]]]

puts "scan-reorder-selftest: [expr {3 - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
