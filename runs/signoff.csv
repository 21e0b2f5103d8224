name,figure,value
leopon_rxfe,bench_cycles_per_sample,14.75
leopon_rxfe,bench_lost_samples,0
leopon_rxfe,bench_restore_latency_bank0_cycles,4
leopon_rxfe,bench_restore_latency_bank1_cycles,4
leopon_rxfe,cell_area_um2,657074
leopon_rxfe,core_area_um2,3.48272e+06
leopon_rxfe,die_area_um2,3.59958e+06
leopon_rxfe,excepted_endpoints,8862
leopon_rxfe,exceptions,6
leopon_rxfe,hold_slack_ns,0.024844
leopon_rxfe,max_delays_ns,8.474
leopon_rxfe,period_ns,8.474
leopon_rxfe,power_mw,17.9463
leopon_rxfe,setup_slack_ns,0.930202
leopon_rxfe,synth_cells,31751
leopon_rxfe,timed_endpoints,28969
leopon_rxfe,wire_length_um,2.45905e+06
leopon_rxfe_1p,bench_cycles_per_sample,14.75
leopon_rxfe_1p,bench_lost_samples,0
leopon_rxfe_1p,bench_restore_latency_bank0_cycles,4
leopon_rxfe_1p,bench_restore_latency_bank1_cycles,4
leopon_rxfe_1p,cell_area_um2,638061
leopon_rxfe_1p,core_area_um2,2.56889e+06
leopon_rxfe_1p,die_area_um2,2.66939e+06
leopon_rxfe_1p,excepted_endpoints,9072
leopon_rxfe_1p,exceptions,6
leopon_rxfe_1p,hold_slack_ns,0.089105
leopon_rxfe_1p,max_delays_ns,8.474
leopon_rxfe_1p,period_ns,8.474
leopon_rxfe_1p,power_mw,17.9498
leopon_rxfe_1p,power_outside_macros_mw,10.9749
leopon_rxfe_1p,setup_slack_ns,0.495837
leopon_rxfe_1p,synth_cells,32020
leopon_rxfe_1p,timed_endpoints,29019
leopon_rxfe_1p,wire_length_um,2.20922e+06
