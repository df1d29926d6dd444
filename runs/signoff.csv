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
tnr_compact,bench_cycles,42801
tnr_compact,bench_latency_cycles,3
tnr_compact,bench_latency_rows,12.01
tnr_compact,bench_msamples_per_s,600
tnr_compact,bench_power_from_ns,12167
tnr_compact,bench_power_to_ns,28498
tnr_compact,bench_samples_per_kcycle,500
tnr_compact,cell_area_um2,10302.2
tnr_compact,core_area_um2,22977.1
tnr_compact,die_area_um2,24333.9
tnr_compact,excepted_endpoints,488
tnr_compact,exceptions,14
tnr_compact,hold_slack_ns,0.005789
tnr_compact,max_delays_ns,0.833
tnr_compact,period_ns,0.833
tnr_compact,power_mw,69.1514
tnr_compact,setup_slack_ns,0.030198
tnr_compact,synth_cells,54145
tnr_compact,timed_endpoints,59438
tnr_compact,wire_length_um,370336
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
tnr_g1200lp-eco02,bench_cycles,42801
tnr_g1200lp-eco02,bench_latency_cycles,3
tnr_g1200lp-eco02,bench_latency_rows,12.01
tnr_g1200lp-eco02,bench_msamples_per_s,600
tnr_g1200lp-eco02,bench_power_from_ns,12167
tnr_g1200lp-eco02,bench_power_to_ns,28498
tnr_g1200lp-eco02,bench_samples_per_kcycle,500
tnr_g1200lp-eco02,cell_area_um2,10369.1
tnr_g1200lp-eco02,core_area_um2,28964
tnr_g1200lp-eco02,die_area_um2,30485
tnr_g1200lp-eco02,excepted_endpoints,488
tnr_g1200lp-eco02,exceptions,14
tnr_g1200lp-eco02,hold_slack_ns,0.006288
tnr_g1200lp-eco02,max_delays_ns,0.833
tnr_g1200lp-eco02,period_ns,0.833
tnr_g1200lp-eco02,power_mw,69.0729
tnr_g1200lp-eco02,setup_slack_ns,0.02425
tnr_g1200lp-eco02,synth_cells,54282
tnr_g1200lp-eco02,timed_endpoints,59438
tnr_g1200lp-eco02,wire_length_um,377930
tnr_g1200lp-spare,bench_cycles,42801
tnr_g1200lp-spare,bench_latency_cycles,3
tnr_g1200lp-spare,bench_latency_rows,12.01
tnr_g1200lp-spare,bench_msamples_per_s,600
tnr_g1200lp-spare,bench_power_from_ns,12167
tnr_g1200lp-spare,bench_power_to_ns,28498
tnr_g1200lp-spare,bench_samples_per_kcycle,500
tnr_g1200lp-spare,cell_area_um2,10369.1
tnr_g1200lp-spare,core_area_um2,28964
tnr_g1200lp-spare,die_area_um2,30485
tnr_g1200lp-spare,excepted_endpoints,488
tnr_g1200lp-spare,exceptions,14
tnr_g1200lp-spare,hold_slack_ns,0.006288
tnr_g1200lp-spare,max_delays_ns,0.833
tnr_g1200lp-spare,period_ns,0.833
tnr_g1200lp-spare,power_mw,69.0719
tnr_g1200lp-spare,setup_slack_ns,0.023186
tnr_g1200lp-spare,synth_cells,54019
tnr_g1200lp-spare,timed_endpoints,59434
tnr_g1200lp-spare,wire_length_um,377219
