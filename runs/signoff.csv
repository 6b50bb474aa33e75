name,figure,value
psyllid_acq,bench_hypothesis_cycles,38106
psyllid_acq,bench_run_cycles,83431
psyllid_acq,bench_run_hypotheses,2
psyllid_acq,bench_transform_cycles,5133
psyllid_acq,cell_area_um2,442533
psyllid_acq,core_area_um2,6.436e+06
psyllid_acq,die_area_um2,6.5879e+06
psyllid_acq,excepted_endpoints,8
psyllid_acq,exceptions,7
psyllid_acq,hold_slack_ns,0.113522
psyllid_acq,max_delays_ns,11.111
psyllid_acq,period_ns,11.111
psyllid_acq,power_mw,116.539
psyllid_acq,satellite_cycles,4.88479e+06
psyllid_acq,setup_slack_ns,0
psyllid_acq,synth_cells,32185
psyllid_acq,timed_endpoints,27393
psyllid_acq,wire_length_um,3.05022e+06
psyllid_acq_100mhz,bench_hypothesis_cycles,38106
psyllid_acq_100mhz,bench_run_cycles,83431
psyllid_acq_100mhz,bench_run_hypotheses,2
psyllid_acq_100mhz,bench_transform_cycles,5133
psyllid_acq_100mhz,cell_area_um2,444272
psyllid_acq_100mhz,core_area_um2,6.436e+06
psyllid_acq_100mhz,die_area_um2,6.5879e+06
psyllid_acq_100mhz,excepted_endpoints,6
psyllid_acq_100mhz,exceptions,7
psyllid_acq_100mhz,hold_slack_ns,0.121478
psyllid_acq_100mhz,max_delays_ns,10
psyllid_acq_100mhz,period_ns,10
psyllid_acq_100mhz,power_mw,122.977
psyllid_acq_100mhz,satellite_cycles,4.88479e+06
psyllid_acq_100mhz,setup_slack_ns,0
psyllid_acq_100mhz,synth_cells,31849
psyllid_acq_100mhz,timed_endpoints,27856
psyllid_acq_100mhz,wire_length_um,3.18671e+06
psyllid_acq_eco1,bench_hypothesis_cycles,38106
psyllid_acq_eco1,bench_run_cycles,83431
psyllid_acq_eco1,bench_run_hypotheses,2
psyllid_acq_eco1,bench_transform_cycles,5133
psyllid_acq_eco1,cell_area_um2,450904
psyllid_acq_eco1,core_area_um2,6.436e+06
psyllid_acq_eco1,die_area_um2,6.5879e+06
psyllid_acq_eco1,excepted_endpoints,8
psyllid_acq_eco1,exceptions,7
psyllid_acq_eco1,hold_slack_ns,0.099996
psyllid_acq_eco1,max_delays_ns,11.111
psyllid_acq_eco1,period_ns,11.111
psyllid_acq_eco1,power_mw,117.171
psyllid_acq_eco1,satellite_cycles,4.88479e+06
psyllid_acq_eco1,setup_slack_ns,0
psyllid_acq_eco1,synth_cells,32911
psyllid_acq_eco1,timed_endpoints,27849
psyllid_acq_eco1,wire_length_um,3.17087e+06
psyllid_acq_eco2,bench_hypothesis_cycles,38106
psyllid_acq_eco2,bench_run_cycles,83431
psyllid_acq_eco2,bench_run_hypotheses,2
psyllid_acq_eco2,bench_transform_cycles,5133
psyllid_acq_eco2,cell_area_um2,451025
psyllid_acq_eco2,core_area_um2,6.436e+06
psyllid_acq_eco2,die_area_um2,6.5879e+06
psyllid_acq_eco2,excepted_endpoints,8
psyllid_acq_eco2,exceptions,7
psyllid_acq_eco2,hold_slack_ns,0.100158
psyllid_acq_eco2,max_delays_ns,11.111
psyllid_acq_eco2,period_ns,11.111
psyllid_acq_eco2,power_mw,117.189
psyllid_acq_eco2,satellite_cycles,4.88479e+06
psyllid_acq_eco2,setup_slack_ns,0
psyllid_acq_eco2,synth_cells,33330
psyllid_acq_eco2,timed_endpoints,27853
psyllid_acq_eco2,wire_length_um,3.17262e+06
