# Wire capacitance of the flow's parasitics against sign-off's extraction, net by net, at the slow
# corner: placement estimates (set_wire_rc), global-route estimates (set_layer_rc on the guides),
# and the SPEF that sign-off extracted from the routed database. Also the slack of the worst
# endpoints under each, so that resistance shows as well as capacitance.
#
# Environment: RIE_DB (database), RIE_GUIDES (route.guide of global routing, or "database"), RIE_SPEF
# (sign-off's slow SPEF), RIE_SDC, RIE_RC (the flow's layer RC script), RIE_OUT (table), RIE_LIBS.
# Fails on a missing input, on a SPEF that annotates under 90% of the nets, or with too few long nets.

foreach name {RIE_DB RIE_GUIDES RIE_SPEF RIE_SDC RIE_RC RIE_OUT RIE_LIBS} {
  if {![info exists ::env($name)]} { puts "rc_compare: $name is not set"; exit 1 }
}
foreach name {RIE_DB RIE_SPEF RIE_SDC RIE_RC} {
  if {![file exists $::env($name)]} { puts "rc_compare: $::env($name) is missing"; exit 1 }
}

foreach lib $::env(RIE_LIBS) { read_liberty $lib }
read_db $::env(RIE_DB)
read_sdc $::env(RIE_SDC)
set ::clock_tree_built 1
source $::env(RIE_RC)

set corner [sta::cmd_scene]
set max max
set block [ord::get_db_block]

# Long signal nets: half-perimeter of their pins over 300 um
proc routed_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} { return 0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
}
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set length [routed_length $net]
  if {$length >= 300} { lappend nets [list [$net getName] $length] }
}
puts "rc_compare: [llength $nets] signal nets over 300 um of half-perimeter"
if {[llength $nets] < 50} { puts "rc_compare: too few long nets"; exit 1 }

proc wire_caps {nets corner max} {
  set caps [dict create]
  foreach item $nets {
    set net [get_nets -quiet [lindex $item 0]]
    if {$net eq ""} continue
    dict set caps [lindex $item 0] [expr {[$net wire_capacitance $corner $max] * 1e15}]
  }
  return $caps
}
proc worst {label} {
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  return [format "%-22s WNS %8.3f ns  TNS %10.1f ns" $label [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
}

estimate_parasitics -placement
set placement [wire_caps $nets $corner $max]
set slack_placement [worst "placement estimates"]

# Guides of a global-route database are in it; a later database needs them read back
if {$::env(RIE_GUIDES) ne "database"} { read_guides $::env(RIE_GUIDES) }
estimate_parasitics -global_routing
set groute [wire_caps $nets $corner $max]
set slack_groute [worst "global-route estimates"]

read_spef $::env(RIE_SPEF)
set spef [wire_caps $nets $corner $max]
set slack_spef [worst "sign-off extraction"]

# Ratio of each estimate to the extraction, by length band
set bands {300 500 1000 2000 100000}
set out [open $::env(RIE_OUT) w]
puts $out "Wire capacitance of long signal nets, estimate over sign-off extraction, slow corner"
puts $out [format "%-14s %6s %12s %12s %12s %12s %12s" "half-perimeter" "nets" "extracted fF" \
  "placement" "p. ratio" "global route" "g. ratio"]
set annotated 0
for {set i 0} {$i < [llength $bands] - 1} {incr i} {
  set low [lindex $bands $i]
  set high [lindex $bands [expr {$i + 1}]]
  set count 0
  set sum_spef 0.0
  set sum_p 0.0
  set sum_g 0.0
  set ratios_p {}
  set ratios_g {}
  foreach item $nets {
    lassign $item name length
    if {$length < $low || $length >= $high} continue
    if {![dict exists $spef $name]} continue
    set c [dict get $spef $name]
    if {$c <= 0} continue
    incr count
    set sum_spef [expr {$sum_spef + $c}]
    set sum_p [expr {$sum_p + [dict get $placement $name]}]
    set sum_g [expr {$sum_g + [dict get $groute $name]}]
    lappend ratios_p [expr {[dict get $placement $name] / $c}]
    lappend ratios_g [expr {[dict get $groute $name] / $c}]
  }
  incr annotated $count
  if {!$count} continue
  set median_p [lindex [lsort -real $ratios_p] [expr {$count / 2}]]
  set median_g [lindex [lsort -real $ratios_g] [expr {$count / 2}]]
  puts $out [format "%5d-%-8s %6d %12.1f %12.1f %12.3f %12.1f %12.3f" $low \
    [expr {$high > 10000 ? "" : $high}] $count [expr {$sum_spef / $count}] \
    [expr {$sum_p / $count}] $median_p [expr {$sum_g / $count}] $median_g]
}
puts $out "(mean wire capacitance per net in fF; ratios are medians of estimate / extraction)"
puts $out ""
puts $out "Setup at the slow corner under each"
puts $out $slack_placement
puts $out $slack_groute
puts $out $slack_spef
close $out
if {$annotated < 0.9 * [llength $nets]} {
  puts "rc_compare: only $annotated of [llength $nets] long nets have extracted capacitance"
  exit 1
}
puts "rc_compare: wrote $::env(RIE_OUT)"
