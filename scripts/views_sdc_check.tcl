# Hand-off constraints of one mode at one corner against sign-off's. The database side times the
# final database with sign-off's SDC of the mode; the views side reads the hand-off SDC alone in a
# fresh sta, with only the views folder and the kit's Liberty, and compares the worst setup and hold
# slack of every port path with the database side's.
#
# Environment: RIE_SIDE (database or views), RIE_CORNER, RIE_MODE, RIE_VIEWS (the views folder),
# RIE_TABLE (the database side's slacks, read by the views side); the database side also takes
# RIE_DB and RIE_SDC (sign-off's SDC), the views side RIE_HANDOFF (the SDC under check, by default
# the views folder's) and RIE_RESULT (the comparison).
set side $::env(RIE_SIDE)
set mode $::env(RIE_MODE)
set views $::env(RIE_VIEWS)
set tolerance 0.005

source [file join [file dirname [info script]] views_corner.tcl]
source [file join [file dirname [info script]] views_ports.tcl]

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

if {$side eq "database"} {
  read_db $::env(RIE_DB)
  read_spef $views/rie_top_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(RIE_SDC)
  set_propagated_clock [all_clocks]
  write_lines $::env(RIE_TABLE) [lmap row [port_slacks [data_ports]] {concat slack $row}]
  exit
}
if {$side ne "views"} { error "side $side is neither database nor views" }

# The SDC must stand alone: only SDC commands, object queries and numbers; no source, procedure,
# variable or path. Continued lines are joined first.
set handoff [expr {[info exists ::env(RIE_HANDOFF)] ? $::env(RIE_HANDOFF) : "$views/rie_top.$mode.sdc"}]
set commands {current_design create_clock set_clock_uncertainty set_propagated_clock set_timing_derate
  set_case_analysis set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_false_path
  set_units set_input_transition set_max_transition set_max_capacitance set_max_fanout set_clock_latency}
set queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells list all_inputs all_outputs all_clocks}
set channel [open $handoff]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set problems {}
set number 0
foreach line [split $text \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set command [lindex [split $line] 0]
  if {$command ni $commands} { lappend problems "line $number: command '$command' is not an SDC constraint" }
  # Tcl substitutes nothing inside braces, where object names may hold brackets and dollars
  regsub -all {\{[^{}]*\}} $line {{}} bare
  foreach {- query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
    if {$query ni $queries} { lappend problems "line $number: '$query' is not an object query" }
  }
  if {[regexp {\$} $bare]} { lappend problems "line $number: a variable" }
  if {[regexp {(^|[\s\{"])/} $line]} { lappend problems "line $number: an absolute path" }
}
set lines [list "Hand-off constraints $handoff, $mode mode, at the $corner corner, against sign-off's on the database" \
  "tolerance [expr {$tolerance * 1000}] ps on slack" ""]
if {[llength $problems]} {
  foreach problem $problems { lappend lines "FAIL standalone: $problem" }
  lappend lines "" "the SDC does not stand alone: [llength $problems] problems, no timing compared"
  write_lines $::env(RIE_RESULT) $lines
  puts [join $lines \n]
  exit 1
}

read_verilog $views/rie_top.v
link_design rie_top
read_spef $views/rie_top_$corner.spef
read_sdc $handoff

set database {}
set channel [open $::env(RIE_TABLE)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] ne "slack" || [llength $line] != 5} { error "$::env(RIE_TABLE): unparsed line '$line'" }
  dict set database [lindex $line 1] [lindex $line 3] [lindex $line 4]
}
close $channel
if {![dict size $database]} { error "$::env(RIE_TABLE): no slack" }

set handed {}
foreach row [port_slacks [data_ports]] { dict set handed [lindex $row 0] [lindex $row 2] [lindex $row 3] }

lappend lines [format "%-22s %-6s %11s %11s %9s  %s" port check "sign-off ns" "hand-off ns" "diff ps" result]
set failed 0
set compared 0
set worst 0.0
set worst_port -
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $database] [dict keys $handed]]]] {
  foreach check {setup hold} {
    set reference [expr {[dict exists $database $name $check] ? [dict get $database $name $check] : "missing"}]
    set value [expr {[dict exists $handed $name $check] ? [dict get $handed $name $check] : "missing"}]
    if {$reference eq "none" && $value eq "none"} continue
    if {[string is double -strict $reference] && [string is double -strict $value]} {
      set difference [expr {$value - $reference}]
      set result [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
      if {abs($difference) > $worst} { set worst [expr {abs($difference)}]; set worst_port "$name $check" }
      set shown [format %9.1f [expr {$difference * 1000}]]
      incr compared
    } else {
      set result FAIL
      set shown -
    }
    if {$result ne "ok"} { incr failed }
    lappend lines [format "%-22s %-6s %11s %11s %9s  %s" $name $check $reference $value $shown $result]
  }
}
lappend lines "" [format "%d port checks compared, largest difference %.1f ps (%s), %d failed" $compared \
  [expr {$worst * 1000}] $worst_port $failed]
write_lines $::env(RIE_RESULT) $lines
puts [lindex $lines end]
if {$failed || !$compared} { exit 1 }
