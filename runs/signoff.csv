name,figure,value
psyllid_acq,bench_hypothesis_cycles,38106
psyllid_acq,bench_run_cycles,83431
psyllid_acq,bench_run_hypotheses,2
psyllid_acq,bench_transform_cycles,5133
psyllid_acq,cell_area_um2,436002
psyllid_acq,core_area_um2,6.436e+06
psyllid_acq,die_area_um2,6.5879e+06
psyllid_acq,excepted_endpoints,6
psyllid_acq,exceptions,7
psyllid_acq,hold_slack_ns,0.085463
psyllid_acq,max_delays_ns,11.111
psyllid_acq,period_ns,11.111
psyllid_acq,power_mw,113.791
psyllid_acq,satellite_cycles,4.88479e+06
psyllid_acq,setup_slack_ns,0
psyllid_acq,synth_cells,32661
psyllid_acq,timed_endpoints,27384
psyllid_acq,wire_length_um,2.81306e+06
