name,figure,value
rie_top,bench_rotate_pixels_per_clock,8
rie_top,bench_staging_read_cycles,4
rie_top,cell_area_um2,2.44789e+06
rie_top,core_area_um2,5.63034e+06
rie_top,die_area_um2,5.83566e+06
rie_top,excepted_endpoints,7598
rie_top,exceptions,16
rie_top,hold_slack_ns,0.05024
rie_top,max_delays_ns,14
rie_top,period_ns,8.474
rie_top,power_mw,114.024
rie_top,setup_slack_ns,0.065818
rie_top,synth_cells,170385
rie_top,timed_endpoints,87464
rie_top,wire_length_um,9.16129e+06
