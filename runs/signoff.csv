name,figure,value
psyllid_acq,bench_hypothesis_cycles,38106
psyllid_acq,bench_run_cycles,83431
psyllid_acq,bench_run_hypotheses,2
psyllid_acq,bench_transform_cycles,5133
psyllid_acq,cell_area_um2,429758
psyllid_acq,core_area_um2,6.436e+06
psyllid_acq,die_area_um2,6.5879e+06
psyllid_acq,excepted_endpoints,8
psyllid_acq,exceptions,7
psyllid_acq,hold_slack_ns,0.089125
psyllid_acq,max_delays_ns,11.111
psyllid_acq,period_ns,11.111
psyllid_acq,power_mw,115.749
psyllid_acq,satellite_cycles,4.88479e+06
psyllid_acq,setup_slack_ns,0
psyllid_acq,synth_cells,31872
psyllid_acq,timed_endpoints,27387
psyllid_acq,wire_length_um,3.05953e+06
psyllid_acq_100mhz,bench_hypothesis_cycles,38106
psyllid_acq_100mhz,bench_run_cycles,83431
psyllid_acq_100mhz,bench_run_hypotheses,2
psyllid_acq_100mhz,bench_transform_cycles,5133
psyllid_acq_100mhz,cell_area_um2,438603
psyllid_acq_100mhz,core_area_um2,6.436e+06
psyllid_acq_100mhz,die_area_um2,6.5879e+06
psyllid_acq_100mhz,excepted_endpoints,6
psyllid_acq_100mhz,exceptions,7
psyllid_acq_100mhz,hold_slack_ns,0.05356
psyllid_acq_100mhz,max_delays_ns,10
psyllid_acq_100mhz,period_ns,10
psyllid_acq_100mhz,power_mw,122.07
psyllid_acq_100mhz,satellite_cycles,4.88479e+06
psyllid_acq_100mhz,setup_slack_ns,0
psyllid_acq_100mhz,synth_cells,31888
psyllid_acq_100mhz,timed_endpoints,27850
psyllid_acq_100mhz,wire_length_um,3.1202e+06
psyllid_acq_eco1,bench_hypothesis_cycles,38106
psyllid_acq_eco1,bench_run_cycles,83431
psyllid_acq_eco1,bench_run_hypotheses,2
psyllid_acq_eco1,bench_transform_cycles,5133
psyllid_acq_eco1,cell_area_um2,437770
psyllid_acq_eco1,core_area_um2,6.436e+06
psyllid_acq_eco1,die_area_um2,6.5879e+06
psyllid_acq_eco1,excepted_endpoints,8
psyllid_acq_eco1,exceptions,7
psyllid_acq_eco1,hold_slack_ns,0.066781
psyllid_acq_eco1,max_delays_ns,11.111
psyllid_acq_eco1,period_ns,11.111
psyllid_acq_eco1,power_mw,116.39
psyllid_acq_eco1,satellite_cycles,4.88479e+06
psyllid_acq_eco1,setup_slack_ns,0
psyllid_acq_eco1,synth_cells,33476
psyllid_acq_eco1,timed_endpoints,27843
psyllid_acq_eco1,wire_length_um,3.17338e+06
psyllid_acq_eco2,bench_hypothesis_cycles,38106
psyllid_acq_eco2,bench_run_cycles,83431
psyllid_acq_eco2,bench_run_hypotheses,2
psyllid_acq_eco2,bench_transform_cycles,5133
psyllid_acq_eco2,cell_area_um2,437906
psyllid_acq_eco2,core_area_um2,6.436e+06
psyllid_acq_eco2,die_area_um2,6.5879e+06
psyllid_acq_eco2,excepted_endpoints,8
psyllid_acq_eco2,exceptions,7
psyllid_acq_eco2,hold_slack_ns,0.066047
psyllid_acq_eco2,max_delays_ns,11.111
psyllid_acq_eco2,period_ns,11.111
psyllid_acq_eco2,power_mw,116.412
psyllid_acq_eco2,satellite_cycles,4.88479e+06
psyllid_acq_eco2,setup_slack_ns,0
psyllid_acq_eco2,synth_cells,33275
psyllid_acq_eco2,timed_endpoints,27847
psyllid_acq_eco2,wire_length_um,3.17443e+06
