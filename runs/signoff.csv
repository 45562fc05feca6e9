name,figure,value
lovage_agc,bench_full_load_from_ns,9608
lovage_agc,bench_full_load_to_ns,11022
lovage_agc,bench_search_cycles,4402
lovage_agc,cell_area_um2,18007.9
lovage_agc,core_area_um2,55285.5
lovage_agc,die_area_um2,57364.5
lovage_agc,excepted_endpoints,314
lovage_agc,exceptions,13
lovage_agc,hold_slack_ns,0.011399
lovage_agc,max_delays_ns,0.625
lovage_agc,period_ns,0.625
lovage_agc,power_mw,55.9056
lovage_agc,setup_slack_ns,0.018345
lovage_agc,synth_cells,102794
lovage_agc,timed_endpoints,100496
lovage_agc,wire_length_um,884383
lovage_agc-eco,bench_full_load_from_ns,9608
lovage_agc-eco,bench_full_load_to_ns,11023
lovage_agc-eco,bench_search_cycles,4403
lovage_agc-eco,cell_area_um2,18366.3
lovage_agc-eco,core_area_um2,55285.5
lovage_agc-eco,die_area_um2,57364.5
lovage_agc-eco,eco_cells_added,1433
lovage_agc-eco,eco_cells_moved,0
lovage_agc-eco,eco_cells_removed,0
lovage_agc-eco,eco_nets_rerouted,1887
lovage_agc-eco,excepted_endpoints,314
lovage_agc-eco,exceptions,13
lovage_agc-eco,hold_slack_ns,0.005005
lovage_agc-eco,max_delays_ns,0.625
lovage_agc-eco,period_ns,0.625
lovage_agc-eco,power_mw,56.3686
lovage_agc-eco,setup_slack_ns,0.026234
lovage_agc-eco,synth_cells,103819
lovage_agc-eco,timed_endpoints,102494
lovage_agc-eco,wire_length_um,909300
