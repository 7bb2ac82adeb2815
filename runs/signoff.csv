name,figure,value
jaufen_ifm,bench_cycles,308071
jaufen_ifm,bench_rx_samples_per_kcycle,1000
jaufen_ifm,bench_tx_samples_per_kcycle,1000
jaufen_ifm,cell_area_um2,753787
jaufen_ifm,core_area_um2,3.60324e+06
jaufen_ifm,die_area_um2,6.89062e+06
jaufen_ifm,excepted_endpoints,2212
jaufen_ifm,exceptions,21
jaufen_ifm,hold_slack_ns,0.052123
jaufen_ifm,max_delays_ns,10
jaufen_ifm,period_ns,10
jaufen_ifm,power_mw,163.841
jaufen_ifm,setup_slack_ns,0.201126
jaufen_ifm,synth_cells,39572
jaufen_ifm,timed_endpoints,54675
jaufen_ifm,wire_length_um,2.68292e+06
jaufen_ifm_eco1,bench_cycles,308071
jaufen_ifm_eco1,bench_rx_samples_per_kcycle,1000
jaufen_ifm_eco1,bench_tx_samples_per_kcycle,1000
jaufen_ifm_eco1,cell_area_um2,753787
jaufen_ifm_eco1,core_area_um2,3.60324e+06
jaufen_ifm_eco1,die_area_um2,6.89062e+06
jaufen_ifm_eco1,excepted_endpoints,2288
jaufen_ifm_eco1,exceptions,21
jaufen_ifm_eco1,hold_slack_ns,0.052212
jaufen_ifm_eco1,max_delays_ns,10
jaufen_ifm_eco1,period_ns,10
jaufen_ifm_eco1,power_mw,163.841
jaufen_ifm_eco1,setup_slack_ns,0.201126
jaufen_ifm_eco1,synth_cells,39631
jaufen_ifm_eco1,timed_endpoints,54681
jaufen_ifm_eco1,wire_length_um,2.68503e+06
jaufen_ifm_revc,bench_cycles,308071
jaufen_ifm_revc,bench_rx_samples_per_kcycle,1000
jaufen_ifm_revc,bench_tx_samples_per_kcycle,1000
jaufen_ifm_revc,cell_area_um2,746602
jaufen_ifm_revc,core_area_um2,3.60324e+06
jaufen_ifm_revc,core_power_mw,39.1237
jaufen_ifm_revc,die_area_um2,6.89062e+06
jaufen_ifm_revc,excepted_endpoints,2292
jaufen_ifm_revc,exceptions,21
jaufen_ifm_revc,hold_slack_ns,0.069761
jaufen_ifm_revc,max_delays_ns,10
jaufen_ifm_revc,period_ns,10
jaufen_ifm_revc,power_mw,132.806
jaufen_ifm_revc,setup_slack_ns,0.205185
jaufen_ifm_revc,synth_cells,39324
jaufen_ifm_revc,timed_endpoints,54827
jaufen_ifm_revc,wire_length_um,2.65995e+06
