name,figure,value
fanworm,bench_desc_per_cycle,3.253
fanworm,bench_in_step_per_cycle,3.277
fanworm,bench_placement_latency_max,8
fanworm,bench_single_queue_per_cycle,1
fanworm,bench_timer_late_max,0
fanworm,cell_area_um2,23747.1
fanworm,core_area_um2,78522
fanworm,die_area_um2,81032.1
fanworm,excepted_endpoints,888
fanworm,exceptions,18
fanworm,hold_slack_ns,0.012002
fanworm,max_delays_ns,4.9
fanworm,period_ns,0.9
fanworm,power_mw,325.504
fanworm,setup_slack_ns,0.025677
fanworm,synth_cells,108594
fanworm,timed_endpoints,148937
fanworm,wire_length_um,2.18016e+06
