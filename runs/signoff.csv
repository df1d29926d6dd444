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
tnr-eco01,bench_cycles,42161
tnr-eco01,bench_latency_cycles,3
tnr-eco01,bench_latency_rows,12.01
tnr-eco01,bench_power_from_ns,13973
tnr-eco01,bench_power_to_ns,33555
tnr-eco01,bench_samples_per_kcycle,500
tnr-eco01,cell_area_um2,10006
tnr-eco01,core_area_um2,28964
tnr-eco01,die_area_um2,30485
tnr-eco01,excepted_endpoints,488
tnr-eco01,exceptions,14
tnr-eco01,hold_slack_ns,0.006853
tnr-eco01,max_delays_ns,1
tnr-eco01,period_ns,1
tnr-eco01,power_mw,81.8963
tnr-eco01,setup_slack_ns,0.036009
tnr-eco01,synth_cells,51845
tnr-eco01,timed_endpoints,59404
tnr-eco01,wire_length_um,380955
tnr_g1200,bench_cycles,42801
tnr_g1200,bench_latency_cycles,3
tnr_g1200,bench_latency_rows,12.01
tnr_g1200,bench_msamples_per_s,600
tnr_g1200,bench_power_from_ns,12167
tnr_g1200,bench_power_to_ns,28498
tnr_g1200,bench_samples_per_kcycle,500
tnr_g1200,cell_area_um2,10259
tnr_g1200,core_area_um2,28964
tnr_g1200,die_area_um2,30485
tnr_g1200,excepted_endpoints,488
tnr_g1200,exceptions,14
tnr_g1200,hold_slack_ns,0.006042
tnr_g1200,max_delays_ns,0.833
tnr_g1200,period_ns,0.833
tnr_g1200,power_mw,99.1951
tnr_g1200,setup_slack_ns,0.014729
tnr_g1200,synth_cells,53975
tnr_g1200,timed_endpoints,59404
tnr_g1200,wire_length_um,382162
tnr_g1200lp,bench_cycles,42801
tnr_g1200lp,bench_latency_cycles,3
tnr_g1200lp,bench_latency_rows,12.01
tnr_g1200lp,bench_msamples_per_s,600
tnr_g1200lp,bench_power_from_ns,12167
tnr_g1200lp,bench_power_to_ns,28498
tnr_g1200lp,bench_samples_per_kcycle,500
tnr_g1200lp,cell_area_um2,10241.9
tnr_g1200lp,core_area_um2,28964
tnr_g1200lp,die_area_um2,30485
tnr_g1200lp,excepted_endpoints,488
tnr_g1200lp,exceptions,14
tnr_g1200lp,hold_slack_ns,0.005979
tnr_g1200lp,max_delays_ns,0.833
tnr_g1200lp,period_ns,0.833
tnr_g1200lp,power_mw,69.7053
tnr_g1200lp,setup_slack_ns,0.020884
tnr_g1200lp,synth_cells,54019
tnr_g1200lp,timed_endpoints,59434
tnr_g1200lp,wire_length_um,374226
