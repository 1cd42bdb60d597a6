name,figure,value
iecc,bench_cycles,15975
iecc,bench_mixed_sectors_per_kcycle,1000
iecc,bench_partial_write_sectors_per_kcycle,215
iecc,bench_read_sectors_per_kcycle,1000
iecc,bench_storm_end_ns,6299
iecc,bench_storm_start_ns,1299
iecc,bench_workload_bursts_per_kcycle,250
iecc,bench_workload_partial_writes,420
iecc,bench_workload_requests_per_kcycle,121
iecc,bench_write_sectors_per_kcycle,500
iecc,cell_area_um2,4274.62
iecc,core_area_um2,67536.9
iecc,die_area_um2,69937.8
iecc,excepted_endpoints,0
iecc,exceptions,4
iecc,hold_slack_ns,0.008018
iecc,period_ns,1.25
iecc,power_mw,86.1387
iecc,setup_slack_ns,0.109022
iecc,synth_cells,22661
iecc,timed_endpoints,42852
iecc,wire_length_um,174179
iecc_ecc,bench_cycles,15975
iecc_ecc,bench_mixed_sectors_per_kcycle,1000
iecc_ecc,bench_partial_write_sectors_per_kcycle,215
iecc_ecc,bench_read_sectors_per_kcycle,1000
iecc_ecc,bench_storm_end_ns,6299
iecc_ecc,bench_storm_start_ns,1299
iecc_ecc,bench_workload_bursts_per_kcycle,250
iecc_ecc,bench_workload_partial_writes,420
iecc_ecc,bench_workload_requests_per_kcycle,121
iecc_ecc,bench_write_sectors_per_kcycle,500
iecc_ecc,cell_area_um2,18724.6
iecc_ecc,core_area_um2,58550.3
iecc_ecc,die_area_um2,59690.7
iecc_ecc,excepted_endpoints,0
iecc_ecc,exceptions,2
iecc_ecc,hold_slack_ns,0.008038
iecc_ecc,period_ns,1.25
iecc_ecc,power_mw,81.5378
iecc_ecc,setup_slack_ns,0.000625
iecc_ecc,synth_cells,114030
iecc_ecc,timed_endpoints,94874
iecc_ecc,wire_length_um,1.08793e+06
