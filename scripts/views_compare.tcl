# Port paths of rie_top at one corner, timed either flat on the extracted database or through its
# timing model in a wrapper; the model side prints both with their difference
set side $::env(RIE_SIDE)
set corner $::env(RIE_CORNER)
set work $::env(RIE_WORK)
set tolerance 0.020
# Files of a run carry its stem, the corner with _ocv where derates are kept
set stem [expr {[info exists ::env(RIE_STEM)] ? $::env(RIE_STEM) : $corner}]

# The resets are bounded by set_max_delay -ignore_clock_latency to their synchronizers, which a model
# can't carry: its arcs for them are recovery checks against the clock, so they are listed apart.
set unmodelled {rst_core_n rst_fabric_n}

source [file join [file dirname [info script]] views_ports.tcl]

proc feedthrough_count {} {
  set inputs [lmap port [data_ports] {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
  return [llength [find_timing_paths -from $inputs -to [all_outputs] -path_delay max -group_path_count 1000]]
}

proc write_list {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

if {$side eq "flat"} {
  source [file join [file dirname [info script]] views_corner.tcl]
  read_db $::env(RIE_DB)
  load_parasitics
  set ::clock_tree_built 1
  read_sdc $::env(RIE_SDC)
  set_propagated_clock [all_clocks]

  # write_timing_model leaves out the SDC's derates, so both sides are timed without them unless
  # RIE_OCV is 1, which shows what the model misses of on-chip variation
  if {!$::env(RIE_OCV)} {
    foreach kind {-cell_delay -net_delay} {
      set_timing_derate -early $kind 1.0
      set_timing_derate -late $kind 1.0
    }
  }

  # The port budgets count from a register's clock arrival (-reference_pin), which the wrapper
  # can't name. Its SDC gets the same budgets with that arrival added as a number, late for -max
  # and early for -min.
  write_sdc -no_timestamp $work/flat_$stem.sdc
  set channel [open $work/flat_$stem.sdc]
  set text [string map [list "\\\n" ""] [read $channel]]
  close $channel
  set budgets {}
  foreach line [split $text \n] {
    if {[string match "current_design *" $line]} continue
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
        $line -> command value options reference ports]} {
      if {[regexp {get_pins|get_cells|get_nets|reference_pin} $line]} { error "budgets: no rule for the line '$line'" }
      lappend budgets $line
      continue
    }
    set sides [lmap delay {max min} {expr {[regexp -- "-$delay" $options] ? $delay : [continue]}}]
    if {![llength $sides]} { set sides {max min} }
    regsub -all -- {-(max|min) } $options "" options
    foreach delay $sides {
      set arrival [get_property [get_pins $reference] arrival_${delay}_rise]
      set shifted [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
      lappend budgets "$command [format %.4f $shifted] $options -$delay $ports"
    }
  }
  write_list $work/budgets_$stem.sdc $budgets

  set block [ord::get_db_block]
  set lines [list "ocv $::env(RIE_OCV)" "feedthrough [feedthrough_count]"]
  foreach port [data_ports] {
    set term [$block findBTerm [get_full_name $port]]
    if {$term ne "NULL" && [$term getSigType] in {POWER GROUND}} continue
    set width [expr {[regexp {^(.*)\[(\d+)\]$} [get_full_name $port] -> base bit] ? "$base $bit" : "[get_full_name $port] -"}]
    lappend lines "port [get_property $port direction] $width"
  }
  foreach clock [all_clocks] { lappend lines "port input [get_full_name [get_property $clock sources]] -" }
  foreach row [port_slacks [data_ports]] { lappend lines "slack $row" }
  write_list $work/flat_$stem.txt $lines
  exit
}

# Wrapper with the block as one cell of its timing model
set flat {}
set directions {}
set bits {}
set channel [open $work/flat_$stem.txt]
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    feedthrough { set flat_feedthrough [lindex $line 1] }
    ocv { set ocv [lindex $line 1] }
    port {
      lassign $line - direction base bit
      dict set directions $base $direction
      if {$bit ne "-"} { dict lappend bits $base $bit }
    }
    slack { dict set flat [lindex $line 1] [lindex $line 3] [lindex $line 4] }
    default { error "flat_$stem.txt: unparsed line '$line'" }
  }
}
close $channel

set declarations {}
set connections {}
dict for {base direction} $directions {
  set range ""
  if {[dict exists $bits $base]} {
    set indices [lsort -integer [dict get $bits $base]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
set channel [open $work/wrapper_$stem.v w]
puts $channel "module rie_top_wrapper ([join [dict keys $directions] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  rie_top u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel

read_liberty $::env(RIE_LIB)
read_verilog $work/wrapper_$stem.v
link_design rie_top_wrapper
read_sdc $work/budgets_$stem.sdc
set_propagated_clock [all_clocks]

set model {}
foreach row [port_slacks [data_ports]] { dict set model [lindex $row 0] [lindex $row 2] [lindex $row 3] }
set model_feedthrough [feedthrough_count]

# With derates on both sides, the model's input checks read optimistic: at the chip a check arc
# takes no derate, while the flat path derates the block's data late and its clock early.
# RIE_MARGINS names the margin that the chip keeps for that, by corner, port class and check; with
# derates a check then passes when the model errs pessimistic, or optimistic by no more than its
# class's margin (or the tolerance, if larger).
set margins {}
if {$ocv && [info exists ::env(RIE_MARGINS)] && $::env(RIE_MARGINS) ne ""} {
  set margins [read_margins $::env(RIE_MARGINS) $corner]
}

# Table and verdict
proc number {value} {
  if {[string is double -strict $value]} { return [format %.4f $value] }
  return $value
}

set terms "tolerance [expr {$tolerance * 1000}] ps on slack, derates [expr {$ocv ? "as in the SDC" : "left out"}]"
if {[dict size $margins]} { append terms ", input checks within the OCV margins of $::env(RIE_MARGINS)" }
set lines [list "Port paths at the $corner corner: flat extracted database against the timing model" \
  "model $::env(RIE_LIB)" $terms "" \
  [format "%-22s %-6s %10s %10s %9s  %s" port check "flat ns" "model ns" "diff ps" result]]
set failed 0
set compared 0
set worst 0.0
set optimism {}
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $model]]]] {
  foreach check {setup hold} {
    set flat_slack [expr {[dict exists $flat $name $check] ? [dict get $flat $name $check] : "missing"}]
    set model_slack [expr {[dict exists $model $name $check] ? [dict get $model $name $check] : "missing"}]
    if {$flat_slack eq "none" && $model_slack eq "none"} continue
    if {$name in $unmodelled} {
      lappend lines [format "%-22s %-6s %10s %10s %9s  %s" $name $check [number $flat_slack] [number $model_slack] - "not compared"]
      continue
    }
    if {[string is double -strict $flat_slack] && [string is double -strict $model_slack]} {
      set difference [expr {$model_slack - $flat_slack}]
      set result [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
      set worst [expr {max($worst, abs($difference))}]
      regexp {^([^\[]+)} $name -> base
      set class [port_class $name [dict get $directions $base]]
      if {![dict exists $optimism $class $check] || $difference > [dict get $optimism $class $check]} {
        dict set optimism $class $check $difference
      }
      if {[dict size $margins]} {
        if {![dict exists $margins $class $check]} { error "no margin for $class $check at the $corner corner" }
        set allowed [expr {max($tolerance, [dict get $margins $class $check])}]
        set result [expr {$difference <= $allowed ? "ok" : "FAIL"}]
      }
      set shown [format %9.1f [expr {$difference * 1000}]]
      incr compared
    } else {
      set result FAIL
      set shown "-"
    }
    if {$result ne "ok"} { incr failed }
    lappend lines [format "%-22s %-6s %10s %10s %9s  %s" $name $check [number $flat_slack] [number $model_slack] $shown $result]
  }
}
lappend lines "" "Largest optimism of the model (model slack over flat slack) by port class, with the margin kept:"
foreach class [lsort [dict keys $optimism]] {
  foreach check {setup hold} {
    if {![dict exists $optimism $class $check]} continue
    set kept [expr {[dict exists $margins $class $check] ? [format %.0f [expr {[dict get $margins $class $check] * 1000}]] : "-"}]
    lappend lines [format "class %-13s %-5s %8.1f ps  margin %s" $class $check \
      [expr {[dict get $optimism $class $check] * 1000}] $kept]
  }
}
lappend lines "" "feedthrough paths: $flat_feedthrough flat, $model_feedthrough in the model"
if {$flat_feedthrough != $model_feedthrough} { incr failed }
lappend lines [format "%d port checks compared, largest difference %.1f ps, %d failed" $compared [expr {$worst * 1000}] $failed]
write_list $::env(RIE_TABLE) $lines
puts [join $lines \n]
if {$failed || !$compared} { exit 1 }
