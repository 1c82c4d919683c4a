# Hook before the routing stage's global route: layer capacities and the repair helpers
# (global_route_pre.tcl), then a diode beside each SRAM input and each gate fed by an SRAM output
# (macro_diodes.tcl), legalized with every other cell held, so that the router routes them with the
# rest. Other scripts source global_route_pre.tcl alone.
source $::env(RIE_FLOW_DIR)/global_route_pre.tcl
source $::env(RIE_FLOW_DIR)/macro_diodes.tcl
rie_legalize_diodes [rie_macro_diodes]
