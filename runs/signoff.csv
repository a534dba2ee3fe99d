name,figure,value
bulkhead,bench_llr_slots_per_cycle,4
bulkhead,bench_photons_lost,0
bulkhead,bench_steady_from_ns,28555
bulkhead,bench_steady_to_ns,104111
bulkhead,cell_area_um2,1.35243e+06
bulkhead,core_area_um2,4.18801e+06
bulkhead,die_area_um2,8.00904e+06
bulkhead,excepted_endpoints,1016
bulkhead,exceptions,27
bulkhead,hold_slack_ns,-0.021254
bulkhead,max_delays_ns,8.68
bulkhead,multicycles,3
bulkhead,period_ns,8.6806
bulkhead,power_mw,120.189
bulkhead,setup_slack_ns,-0.010883
bulkhead,synth_cells,56715
bulkhead,timed_endpoints,56510
bulkhead,wire_length_um,6.27723e+06
