name,figure,value
rie_top,bench_rotate_pixels_per_clock,8
rie_top,cell_area_um2,2.41496e+06
rie_top,core_area_um2,5.39071e+06
rie_top,die_area_um2,5.59194e+06
rie_top,excepted_endpoints,7442
rie_top,exceptions,16
rie_top,hold_slack_ns,-0.370579
rie_top,max_delays_ns,14
rie_top,period_ns,8.474
rie_top,power_mw,116.938
rie_top,setup_slack_ns,-4.32373
rie_top,synth_cells,168841
rie_top,timed_endpoints,87172
rie_top,wire_length_um,8.82644e+06
