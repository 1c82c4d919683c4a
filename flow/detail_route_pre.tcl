# Fill cells go in before detailed routing, so the router sees every gap filled
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
