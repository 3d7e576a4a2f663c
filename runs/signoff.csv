name,figure,value
acq_branch,bench_sweep_cycles,32768
acq_branch,bench_sweep_lanes,2
acq_branch,cell_area_um2,401529
acq_branch,core_area_um2,1.37443e+06
acq_branch,die_area_um2,1.40089e+06
acq_branch,excepted_endpoints,0
acq_branch,exceptions,4
acq_branch,hold_slack_ns,0.075132
acq_branch,period_ns,8.68
acq_branch,power_mw,13.9963
acq_branch,setup_slack_ns,0.347457
acq_branch,synth_cells,22061
acq_branch,timed_endpoints,13966
acq_branch,wire_length_um,1.28252e+06
stilt_acq,bench_sweep_cycles,32768
stilt_acq,bench_sweep_lanes,2
stilt_acq,cell_area_um2,595831
stilt_acq,core_area_um2,7.98879e+06
stilt_acq,die_area_um2,8.08792e+06
stilt_acq,excepted_endpoints,18
stilt_acq,exceptions,6
stilt_acq,hold_slack_ns,0.103633
stilt_acq,max_delays_ns,8.68
stilt_acq,period_ns,8.68
stilt_acq,power_mw,72.3117
stilt_acq,setup_slack_ns,0.200073
stilt_acq,sweep_lane_cycles,65536
stilt_acq,synth_cells,24469
stilt_acq,timed_endpoints,27354
stilt_acq,wire_length_um,3.19859e+06
