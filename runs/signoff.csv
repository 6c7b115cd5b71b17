name,figure,value
ulrx,bench_pass_cycles,2055
ulrx,bench_symbol_cycles,127707
ulrx,cell_area_um2,750108
ulrx,core_area_um2,6.47205e+06
ulrx,die_area_um2,6.58014e+06
ulrx,excepted_endpoints,5350
ulrx,exceptions,16
ulrx,hold_slack_ns,-0.032024
ulrx,max_delays_ns,57.5
ulrx,period_ns,12.5
ulrx,power_mw,166.814
ulrx,setup_slack_ns,0.077332
ulrx,synth_cells,78072
ulrx,timed_endpoints,38088
ulrx,wire_length_um,4.95329e+06
