name,figure,value
scrx_band,bench_cycles,2600
scrx_band,bench_symbols_per_20_cycles,16
scrx_band,cell_area_um2,17019.2
scrx_band,core_area_um2,32729.2
scrx_band,die_area_um2,33825.6
scrx_band,excepted_endpoints,16
scrx_band,exceptions,3
scrx_band,hold_slack_ns,0.009178
scrx_band,period_ns,0.7407
scrx_band,power_mw,158.098
scrx_band,setup_slack_ns,0.011114
scrx_band,synth_cells,108444
scrx_band,timed_endpoints,77662
scrx_band,wire_length_um,579090
scrx_top,bench_cycles,3000
scrx_top,bench_symbols_per_20_cycles,16
scrx_top,cell_area_um2,2405.42
scrx_top,core_area_um2,169224
scrx_top,die_area_um2,171619
scrx_top,excepted_endpoints,372
scrx_top,exceptions,11
scrx_top,hold_slack_ns,0.009303
scrx_top,max_delays_ns,10.7407
scrx_top,period_ns,0.7407
scrx_top,power_mw,663.111
scrx_top,setup_slack_ns,0.030309
scrx_top,synth_cells,11259
scrx_top,timed_endpoints,14034
scrx_top,wire_length_um,259768
