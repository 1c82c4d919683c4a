# Global routing capacity by layer. Metal2 carries most pin access, so it keeps the most room.
# With 0.65 on Metal2 and 0.5 on Metal3, 130 edges in the two dense halves of the staging logic
# stayed over capacity after 30 rip-up rounds; 0.5 and 0.35 give them the room.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# TopMetal1's tracks are 2.28 um apart, but its wires are 1.64 um wide with 1.64 um spacing, so two
# wires need 3.28 um and only every other track can carry one. Global routing counts every track:
# at 0.15 it took up to 11 nets across 40 um of the staging SRAM S2 (runs r32 and r33's first global
# route), where about 10 tracks are free between the supply straps, and the detailed router was
# left with TopMetal1 shorts and spacing faults there (trial r32o, r32's global route with the
# Metal4 obstructions below: 471 of 616 violations at iteration 5). Release 1.3, which routed
# clean, had at most 9. At 0.5 the count matches the wires that fit; TopMetal1 carried 7.6% of its
# capacity in r33's first global route, so the cut binds only over the SRAMs.
set_global_routing_layer_adjustment TopMetal1 0.5

# No signal wire on Metal4 over an SRAM
# The SRAMs' supply pins and obstructions fill Metal4 over the macro with upright columns and leave
# gaps of about 3.3 um between them. Global routing gives Metal4 there no capacity already (its
# derated resources are the same with and without the obstructions below), but the detailed router
# used the gaps: in r32 it stalled at 442 violations after 13 iterations, all but one over the
# staging SRAM S2 (u_staging.u_stage2), 246 of them Metal4 shorts, most against the VDD and VSS
# pins, with 19 Via4 spacings and the Metal5 and TopMetal1 conflicts of the same wires. The signal
# pins are Metal2 squares on one edge and need no Metal4. An obstruction over each macro, 1 um
# inside its outline, takes Metal4 from the detailed router too, so that nets cross an SRAM on
# Metal5 and TopMetal1 only. The ECO stage sources this file again on a database that has them.
proc ::rie_sram_metal4_obstructions {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer Metal4]
  set inset [ord::microns_to_dbu 1.0]
  set made 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] + $inset}]
    set y1 [expr {[$box yMin] + $inset}]
    set x2 [expr {[$box xMax] - $inset}]
    set y2 [expr {[$box yMax] - $inset}]
    set present 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[$shape getTechLayer] eq $layer && [$shape xMin] == $x1 && [$shape yMin] == $y1 \
          && [$shape xMax] == $x2 && [$shape yMax] == $y2} {
        set present 1
      }
    }
    if {!$present} {
      odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
      incr made
    }
  }
  utl::report "Metal4 obstructions over SRAMs: $made made"
}
::rie_sram_metal4_obstructions

# Hold repair with a budget of buffers
# A stalled hold repair does not end: in r13 the worst endpoint stood at -0.107 ns from pass 250
# and the total at -4.086 ns from pass 700 until the stage was stopped at pass 760, and neither
# -max_passes nor -max_iterations bounds the call. The buffer budget does, with RSZ-0060, which
# keeps the buffers inserted so far. 0.4% of the instances is about 500 buffers, where r16 needed
# 298. What is left goes to the report and to the ECO stage.
proc ::rie_repair_hold {args} {
  if {[catch {log_cmd repair_timing -hold -max_buffer_percent 0.4 {*}$args} message]} {
    if {![string match *RSZ-0060* $message]} { error $message }
    utl::warn FLW 33 "hold repair stopped at its buffer budget"
  }
}

# Timing repair on global-route parasitics runs setup first, then hold
# The flow sources this file again in the ECO stage, hence the guard.
if {[info commands ::rie_stock_repair_timing_helper] eq "" && [info commands ::repair_timing_helper] ne ""} {
  rename ::repair_timing_helper ::rie_stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::rie_stock_repair_timing_helper -setup {*}$args
    set hold_args [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)]
    ::rie_repair_hold {*}$hold_args {*}$args -verbose
  }
}
