name,figure,value
fanworm,bench_desc_per_cycle,3.253
fanworm,bench_in_step_per_cycle,3.277
fanworm,bench_placement_latency_max,8
fanworm,bench_single_queue_per_cycle,1
fanworm,bench_timer_late_max,0
fanworm,cell_area_um2,24930.2
fanworm,core_area_um2,78522
fanworm,die_area_um2,81032.1
fanworm,excepted_endpoints,72085
fanworm,exceptions,18
fanworm,hold_slack_ns,0.013238
fanworm,max_delays_ns,13.9
fanworm,period_ns,0.9
fanworm,power_mw,323.022
fanworm,setup_slack_ns,0.011219
fanworm,synth_cells,120021
fanworm,timed_endpoints,183881
fanworm,wire_length_um,2.11793e+06
fanworm_eco,bench_desc_per_cycle,3.253
fanworm_eco,bench_headroom_desc_per_cycle,3.349
fanworm_eco,bench_headroom_placement_latency_max,8
fanworm_eco,bench_in_step_per_cycle,3.277
fanworm_eco,bench_placement_latency_max,8
fanworm_eco,bench_single_queue_per_cycle,1
fanworm_eco,bench_timer_late_max,0
fanworm_eco,cell_area_um2,25014
fanworm_eco,cells_changed,1744
fanworm_eco,core_area_um2,78522
fanworm_eco,die_area_um2,81032.1
fanworm_eco,excepted_endpoints,72085
fanworm_eco,exceptions,18
fanworm_eco,hold_slack_ns,0.013238
fanworm_eco,max_delays_ns,13.9
fanworm_eco,period_ns,0.9
fanworm_eco,power_mw,323.089
fanworm_eco,setup_slack_ns,0.010864
fanworm_eco,synth_cells,119852
fanworm_eco,timed_endpoints,183881
fanworm_eco,wire_length_um,2.13596e+06
