# Repair on global-route parasitics in rounds, sourced by the global-route hook
#
# The stock flow repairs with global-route parasitics kept current after every move by incremental
# global routing. On this block that took 2 h 32 min (r23) to over 4 h (r22, not finished), and a
# profile of r22's repair_design showed 60% of the time in the router's search for nets near
# overflowed edges, called for each net that the repair looks at. Here each round writes the
# global-route parasitics of every net as SPEF and reads them back, so that the repairs see them
# while nets they change are estimated from placement; the changed nets are then routed
# incrementally, and the next round starts from the new global route. On r22's tree (run r24) four
# rounds with strong drivers took the stage to 20 minutes, pin access included, and left -0.395 ns
# at slow on global-route parasitics; without strong drivers four rounds stalled at -0.917 ns with
# 49 slew violations. Eight rounds, with the escaped-name fix below, left -0.328 ns (r25); rounds
# 5 to 8 took about 2.5 minutes each (runs/r24_grt_rounds.rst).

source $::env(RIE_FLOW_DIR)/eco_common.tcl

# A net that global routing takes far around a macro breaks slew or capacitance again after every
# repair that judges its new nets from placement, which sees only the pins' spread: repair_design
# buffers along the straight line, and legalisation moves the buffers to either side of the macro.
# Such nets get a strong buffer at their driver instead, which then drives the whole route, and a
# weak buffer that drives one is resized to it. Nets taken: slew or capacitance violators on the
# global-route parasitics, and nets on failing setup paths at the slow corner whose driver's slew is
# over a bound, each with few loads (repair_design splits the others).
proc rie_detour_buffers {buffer max_loads slew_bound report prefix} {
  set nets [dict create]
  set reasons [dict create]
  report_check_types -max_slew -max_capacitance -violators > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict set nets [get_full_name $net] $net; dict set reasons [get_full_name $net] violator }
  }
  set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max 0.0]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_pins -quiet $pin] eq ""} continue
      if {[get_property $pin slew_max] <= $slew_bound} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && ![dict exists $nets [get_full_name $net]]} {
        dict set nets [get_full_name $net] $net
        dict set reasons [get_full_name $net] setup
      }
    }
  }

  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set counts [dict create inserted 0 resized 0 fanout 0 skipped 0]
  dict for {name net} $nets {
    # Through STA's map: a name with escaped brackets is not found by the database's lookup
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]]} {
      dict incr counts skipped
      continue
    }
    set driver [$db_net getFirstOutput]
    set loads [lsearch -all -inline -not -exact [$db_net getITerms] $driver]
    if {$driver eq "NULL" || [llength $loads] > $max_loads} {
      dict incr counts fanout
      continue
    }
    set inst [$driver getInst]
    set driver_master [[$inst getMaster] getName]
    if {[regexp {_buf_(8|16)$} $driver_master] || [$inst isFixed]} {
      dict incr counts skipped
      continue
    }
    if {[string match sg13g2_buf_* $driver_master]} {
      $inst swapMaster $master
      dict incr counts resized
      continue
    }
    # Through the database, as the clock fanout split does: the resizer's insert_buffer crashed in
    # a trial of this hook (segmentation fault in its naming, or EST-0104 with names given)
    set count [dict get $counts inserted]
    set strong [odb::dbInst_create $block $master ${prefix}_$count]
    $strong setLocation {*}[$inst getLocation]
    $strong setPlacementStatus PLACED
    set strong_net [odb::dbNet_create $block ${prefix}_net_$count]
    [$strong findITerm A] connect $db_net
    [$strong findITerm X] connect $strong_net
    foreach load $loads {
      $load disconnect
      $load connect $strong_net
    }
    dict incr counts inserted
  }
  set violators [llength [lsearch -all [dict values $reasons] violator]]
  return "[dict size $nets] nets ($violators over a limit, [expr {[dict size $nets] - $violators}] on setup paths):\
    [dict get $counts inserted] buffers inserted, [dict get $counts resized] resized, [dict get $counts fanout] left to\
    repair_design for their fanout, [dict get $counts skipped] left (clock, port or strong driver)"
}

# One round: parasitics of the present global route, the repairs, legalisation, and incremental
# routing of the nets that changed
proc rie_grt_round {round figures} {
  set start [clock seconds]
  puts $figures "Round $round"
  # Strong drivers first, judged on the present global route and routed at once, so that the
  # repairs see their routes
  log_cmd global_route -start_incremental
  puts $figures "  strong drivers: [rie_detour_buffers sg13g2_buf_8 6 1.0 $::env(REPORTS_DIR)/grt_violators_$round.txt \
    detour${round}]"
  log_cmd detailed_placement
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_round${round}_drivers.rpt
  # The edits above bypass the resizer, whose next repair then stops with EST-0104 (inconsistent
  # parasitics state) unless every net is estimated once more
  log_cmd estimate_parasitics -placement

  set stem $::env(OBJECTS_DIR)/5_1_grt_round$round
  log_cmd estimate_parasitics -global_routing -spef_file $stem.spef
  foreach corner $::env(CORNERS) {
    if {![file exists ${stem}_$corner.spef]} { utl::error FLW 34 "grt round $round: no parasitics written for $corner" }
    rie_read_spef $corner ${stem}_$corner.spef
  }
  log_cmd global_route -start_incremental
  est::set_parasitics_src placement
  log_cmd repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
  rie_repair_hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  log_cmd detailed_placement
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_round$round.rpt
  log_cmd estimate_parasitics -global_routing
  puts $figures "  strong drivers, repair, legalisation and routing: [expr {[clock seconds] - $start}] s"
  foreach corner {slow fast} {
    puts $figures [format "  %-4s setup WNS %7.3f ns  TNS %9.3f ns    hold WNS %7.3f ns" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  puts $figures "  max slew violations: [sta::max_slew_violation_count], max capacitance violations:\
    [sta::max_capacitance_violation_count]"
  flush $figures
  foreach corner $::env(CORNERS) { file delete ${stem}_$corner.spef }
}
