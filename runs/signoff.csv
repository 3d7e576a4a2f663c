name,figure,value
acq_branch,bench_sweep_cycles,32768
acq_branch,bench_sweep_lanes,2
acq_branch,cell_area_um2,396354
acq_branch,core_area_um2,1.37696e+06
acq_branch,die_area_um2,1.4176e+06
acq_branch,excepted_endpoints,0
acq_branch,exceptions,4
acq_branch,hold_slack_ns,0.010924
acq_branch,period_ns,8.68
acq_branch,power_mw,14.272
acq_branch,setup_slack_ns,0.209387
acq_branch,synth_cells,22061
acq_branch,timed_endpoints,13964
acq_branch,wire_length_um,1.14094e+06
