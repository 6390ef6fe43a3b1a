name,figure,value
nst_slice,bench_cycles,4852
nst_slice,bench_slice_age_drains,26
nst_slice,bench_slice_age_pops_epoch0,18
nst_slice,bench_slice_age_pops_epoch1,19
nst_slice,bench_slice_age_pops_epoch7,70
nst_slice,bench_slice_burst_latency,3
nst_slice,bench_slice_fill_bank_floor,0
nst_slice,bench_slice_fill_empty_bank_cycles,374
nst_slice,bench_slice_fill_wait_cycles,0
nst_slice,bench_slice_intake_per_cycle,0.949
nst_slice,bench_slice_waiter_floor,1
nst_slice,cell_area_um2,9219.09
nst_slice,core_area_um2,16909.3
nst_slice,die_area_um2,17478.5
nst_slice,excepted_endpoints,1466
nst_slice,exceptions,12
nst_slice,hold_slack_ns,0.006709
nst_slice,max_delays_ns,5.952
nst_slice,period_ns,0.952
nst_slice,power_mw,41.1512
nst_slice,setup_slack_ns,0.027854
nst_slice,synth_cells,60560
nst_slice,timed_endpoints,42372
nst_slice,wire_length_um,353526
nst_slice_revb,bench_cycles,4852
nst_slice_revb,bench_slice_age_drains,26
nst_slice_revb,bench_slice_age_pops_epoch0,18
nst_slice_revb,bench_slice_age_pops_epoch1,19
nst_slice_revb,bench_slice_age_pops_epoch7,70
nst_slice_revb,bench_slice_burst_latency,3
nst_slice_revb,bench_slice_fill_bank_floor,2
nst_slice_revb,bench_slice_fill_empty_bank_cycles,0
nst_slice_revb,bench_slice_fill_wait_cycles,0
nst_slice_revb,bench_slice_intake_per_cycle,0.949
nst_slice_revb,bench_slice_waiter_floor,1
nst_slice_revb,cell_area_um2,9219.58
nst_slice_revb,cells_added_and_moved,7
nst_slice_revb,core_area_um2,16909.3
nst_slice_revb,die_area_um2,17478.5
nst_slice_revb,excepted_endpoints,1466
nst_slice_revb,exceptions,12
nst_slice_revb,hold_slack_ns,0.006709
nst_slice_revb,max_delays_ns,5.952
nst_slice_revb,period_ns,0.952
nst_slice_revb,power_mw,41.1515
nst_slice_revb,setup_slack_ns,0.027853
nst_slice_revb,synth_cells,60148
nst_slice_revb,timed_endpoints,42372
nst_slice_revb,wire_length_um,353610
nst_top,bench_coupled_stall_cycles,1010
nst_top,bench_cycles,6664
nst_top,bench_fill_per_cycle,0.951
nst_top,bench_hit_latency_cycles,8
nst_top,bench_idle_end_ns,2849
nst_top,bench_idle_start_ns,393
nst_top,bench_intake_per_cycle,3.992
nst_top,bench_miss_latency_cycles,8
nst_top,bench_workload_end_ns,2249
nst_top,bench_workload_start_ns,104
nst_top,cell_area_um2,15349.3
nst_top,core_area_um2,124570
nst_top,die_area_um2,126109
nst_top,hold_slack_ns,0.010935
nst_top,period_ns,0.952
nst_top,power_mw,207.487
nst_top,setup_slack_ns,0.001553
nst_top,synth_cells,65333
