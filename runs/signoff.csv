name,figure,value
ndec,bench_ldpc_r12_cycles,1348
ndec,cell_area_um2,633364
ndec,core_area_um2,5.44108e+06
ndec,die_area_um2,5.54305e+06
ndec,excepted_endpoints,228
ndec,exceptions,15
ndec,hold_slack_ns,0.007329
ndec,max_delays_ns,62.5
ndec,period_ns,12.5
ndec,power_mw,151.189
ndec,setup_slack_ns,0.279962
ndec,synth_cells,65731
ndec,timed_endpoints,43594
ndec,wire_length_um,4.39061e+06
