name,figure,value
vrf_bank,bench_cycles,2145
vrf_bank,bench_idle_end_ns,2371.4
vrf_bank,bench_idle_start_ns,149.4
vrf_bank,bench_read_latency_cycles,4
vrf_bank,bench_reads_per_cycle,6
vrf_bank,bench_restores_per_cycle,2
vrf_bank,bench_third_end_ns,2323.7
vrf_bank,bench_third_start_ns,101.7
vrf_bank,bench_workload_end_ns,2340.3
vrf_bank,bench_workload_start_ns,118.3
vrf_bank,bench_writes_per_cycle,3
vrf_bank,cell_area_um2,3662.86
vrf_bank,core_area_um2,7315.66
vrf_bank,die_area_um2,7499.49
vrf_bank,excepted_endpoints,0
vrf_bank,exceptions,2
vrf_bank,hold_slack_ns,0.002502
vrf_bank,period_ns,1.111
vrf_bank,power_mw,20.5167
vrf_bank,setup_slack_ns,0.017708
vrf_bank,synth_cells,32387
vrf_bank,timed_endpoints,20250
vrf_bank,wire_length_um,191704
vrf_top,bench_cycles,2145
vrf_top,bench_idle_end_ns,2371.4
vrf_top,bench_idle_start_ns,149.4
vrf_top,bench_read_latency_cycles,4
vrf_top,bench_reads_per_cycle,6
vrf_top,bench_restores_per_cycle,2
vrf_top,bench_third_end_ns,2323.7
vrf_top,bench_third_start_ns,101.7
vrf_top,bench_workload_end_ns,2340.3
vrf_top,bench_workload_start_ns,118.3
vrf_top,bench_writes_per_cycle,3
vrf_top,cell_area_um2,1778.63
vrf_top,core_area_um2,99302.6
vrf_top,die_area_um2,100792
vrf_top,excepted_endpoints,30
vrf_top,exceptions,11
vrf_top,hold_slack_ns,0.00257
vrf_top,max_delays_ns,1.111
vrf_top,period_ns,1.111
vrf_top,power_mw,179.439
vrf_top,setup_slack_ns,0.027336
vrf_top,synth_cells,6252
vrf_top,timed_endpoints,15004
vrf_top,wire_length_um,835130
