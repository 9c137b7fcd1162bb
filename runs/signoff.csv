name,figure,value
scrx_band,bench_cycles,2600
scrx_band,bench_decisions_checked,8192
scrx_band,bench_symbols_per_20_cycles,16
scrx_band,bench_wrong_decisions,0
scrx_band,cell_area_um2,17158.7
scrx_band,core_area_um2,32899.9
scrx_band,die_area_um2,34000.6
scrx_band,excepted_endpoints,16
scrx_band,exceptions,3
scrx_band,hold_slack_ns,0.009509
scrx_band,period_ns,0.7407
scrx_band,power_mw,158.719
scrx_band,setup_slack_ns,0.013246
scrx_band,synth_cells,109417
scrx_band,timed_endpoints,77710
scrx_band,wire_length_um,595362
scrx_top,bench_cycles,3000
scrx_top,bench_decisions_checked,16384
scrx_top,bench_symbols_per_20_cycles,16
scrx_top,bench_wrong_decisions,0
scrx_top,cell_area_um2,2444.69
scrx_top,core_area_um2,170066
scrx_top,die_area_um2,172470
scrx_top,excepted_endpoints,372
scrx_top,exceptions,11
scrx_top,hold_slack_ns,0.001787
scrx_top,max_delays_ns,10.7407
scrx_top,period_ns,0.7407
scrx_top,power_mw,665.743
scrx_top,setup_slack_ns,0.003019
scrx_top,synth_cells,11259
scrx_top,timed_endpoints,14034
scrx_top,wire_length_um,258490
