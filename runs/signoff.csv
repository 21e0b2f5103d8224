name,figure,value
leopon_rxfe,bench_cycles_per_sample,14.75
leopon_rxfe,bench_lost_samples,0
leopon_rxfe,bench_restore_latency_bank0_cycles,4
leopon_rxfe,bench_restore_latency_bank1_cycles,4
leopon_rxfe,cell_area_um2,679622
leopon_rxfe,core_area_um2,3.48272e+06
leopon_rxfe,die_area_um2,3.59958e+06
leopon_rxfe,excepted_endpoints,8548
leopon_rxfe,exceptions,6
leopon_rxfe,hold_slack_ns,0.111993
leopon_rxfe,max_delays_ns,8.474
leopon_rxfe,period_ns,8.474
leopon_rxfe,power_mw,23.372
leopon_rxfe,setup_slack_ns,0.510144
leopon_rxfe,synth_cells,34932
leopon_rxfe,timed_endpoints,28493
leopon_rxfe,wire_length_um,2.56424e+06
leopon_rxfe_rearm,bench_cycles_per_sample,14.75
leopon_rxfe_rearm,bench_lost_samples,0
leopon_rxfe_rearm,bench_restore_latency_bank0_cycles,4
leopon_rxfe_rearm,bench_restore_latency_bank1_cycles,4
leopon_rxfe_rearm,cell_area_um2,679816
leopon_rxfe_rearm,core_area_um2,3.48272e+06
leopon_rxfe_rearm,die_area_um2,3.59958e+06
leopon_rxfe_rearm,excepted_endpoints,8550
leopon_rxfe_rearm,exceptions,6
leopon_rxfe_rearm,hold_slack_ns,0.111993
leopon_rxfe_rearm,max_delays_ns,8.474
leopon_rxfe_rearm,period_ns,8.474
leopon_rxfe_rearm,power_mw,23.4021
leopon_rxfe_rearm,setup_slack_ns,0.47657
leopon_rxfe_rearm,synth_cells,34963
leopon_rxfe_rearm,timed_endpoints,28499
leopon_rxfe_rearm,wire_length_um,2.56848e+06
