name,figure,value
ndec,bench_ldpc_r12_cycles,1349
ndec,cell_area_um2,640288
ndec,core_area_um2,5.44108e+06
ndec,die_area_um2,5.54305e+06
ndec,excepted_endpoints,242
ndec,exceptions,15
ndec,hold_slack_ns,0.046521
ndec,max_delays_ns,62.5
ndec,period_ns,12.5
ndec,power_mw,149.672
ndec,setup_slack_ns,0.292492
ndec,synth_cells,65902
ndec,timed_endpoints,44638
ndec,wire_length_um,4.37018e+06
