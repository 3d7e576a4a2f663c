name,figure,value
acq_branch,bench_sweep_cycles,32768
acq_branch,bench_sweep_lanes,2
acq_branch,cell_area_um2,397020
acq_branch,core_area_um2,1.37696e+06
acq_branch,die_area_um2,1.4176e+06
acq_branch,excepted_endpoints,0
acq_branch,exceptions,4
acq_branch,hold_slack_ns,0.081552
acq_branch,period_ns,8.68
acq_branch,power_mw,14.236
acq_branch,setup_slack_ns,0.285268
acq_branch,synth_cells,22061
acq_branch,timed_endpoints,13964
acq_branch,wire_length_um,1.14354e+06
stilt_acq,bench_sweep_cycles,32768
stilt_acq,bench_sweep_lanes,2
stilt_acq,cell_area_um2,587027
stilt_acq,core_area_um2,8.7943e+06
stilt_acq,die_area_um2,8.89829e+06
stilt_acq,excepted_endpoints,10
stilt_acq,exceptions,6
stilt_acq,hold_slack_ns,0.085248
stilt_acq,max_delays_ns,8.68
stilt_acq,period_ns,8.68
stilt_acq,power_mw,73.8173
stilt_acq,setup_slack_ns,0.229192
stilt_acq,sweep_lane_cycles,65536
stilt_acq,synth_cells,22765
stilt_acq,timed_endpoints,26928
stilt_acq,wire_length_um,3.30956e+06
