name,figure,value
ulrx,bench_pass_cycles,2055
ulrx,bench_symbol_cycles,127707
ulrx,cell_area_um2,779566
ulrx,core_area_um2,6.47205e+06
ulrx,die_area_um2,6.58014e+06
ulrx,excepted_endpoints,5344
ulrx,exceptions,16
ulrx,hold_slack_ns,0.031646
ulrx,max_delays_ns,57.5
ulrx,period_ns,12.5
ulrx,power_mw,168.641
ulrx,setup_slack_ns,0.106505
ulrx,synth_cells,78072
ulrx,timed_endpoints,38085
ulrx,wire_length_um,4.98183e+06
ulrx_revb,bench_pass_cycles,2055
ulrx_revb,bench_symbol_cycles,127707
ulrx_revb,cell_area_um2,779800
ulrx_revb,core_area_um2,6.47205e+06
ulrx_revb,die_area_um2,6.58014e+06
ulrx_revb,eco_cells_changed,21
ulrx_revb,excepted_endpoints,5356
ulrx_revb,exceptions,16
ulrx_revb,hold_slack_ns,0.031632
ulrx_revb,max_delays_ns,57.5
ulrx_revb,period_ns,12.5
ulrx_revb,power_mw,168.645
ulrx_revb,setup_slack_ns,0.106553
ulrx_revb,synth_cells,78111
ulrx_revb,timed_endpoints,38097
ulrx_revb,wire_length_um,4.99019e+06
