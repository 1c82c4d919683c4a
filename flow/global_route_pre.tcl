# Global routing capacity by layer. Metal2 carries most pin access, so it keeps the most room.
# With 0.65 on Metal2 and 0.5 on Metal3, 130 edges in the two dense halves of the staging logic
# stayed over capacity after 30 rip-up rounds; 0.5 and 0.35 give them the room.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Timing repair on global-route parasitics runs setup first, then hold with a cap on its passes.
# In r11 the stock helper repaired hold in one call: total hold slack went from -19.5 ns to
# -0.14 ns in 330 passes, then the repair kept inserting buffers on one scan data input
# (u_merge.g_source[1].u_source.band_stride[1], -0.136 ns) for 350 more passes without changing
# it, and the stage had to be stopped. The default cap is 10,000 passes, and -max_iterations does
# not bound them (r13 went past 500 with it). What is left goes to the report and to the ECO stage.
# The flow sources this file again in the ECO stage, hence the guard.
if {[info commands ::rie_stock_repair_timing_helper] eq "" && [info commands ::repair_timing_helper] ne ""} {
  rename ::repair_timing_helper ::rie_stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::rie_stock_repair_timing_helper -setup {*}$args
    ::rie_stock_repair_timing_helper -hold -max_passes 500 {*}$args
  }
}
