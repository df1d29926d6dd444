name,figure,value
tnr,bench_cycles,42161
tnr,bench_latency_cycles,3
tnr,bench_latency_rows,12.01
tnr,bench_power_from_ns,13973
tnr,bench_power_to_ns,33555
tnr,bench_samples_per_kcycle,500
tnr,cell_area_um2,9995.84
tnr,core_area_um2,28964
tnr,die_area_um2,30485
tnr,excepted_endpoints,480
tnr,exceptions,14
tnr,hold_slack_ns,0.006853
tnr,max_delays_ns,1
tnr,period_ns,1
tnr,power_mw,81.8725
tnr,setup_slack_ns,0.036009
tnr,synth_cells,51826
tnr,timed_endpoints,59380
tnr,wire_length_um,378731
