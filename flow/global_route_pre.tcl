# Global routing capacity by layer. Metal2 carries most pin access, so it keeps the most room.
# With 0.65 on Metal2 and 0.5 on Metal3, 130 edges in the two dense halves of the staging logic
# stayed over capacity after 30 rip-up rounds; 0.5 and 0.35 give them the room.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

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
