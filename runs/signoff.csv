name,figure,value
canastero_ec,bench_cycles_per_sample,140
canastero_ec,cell_area_um2,790413
canastero_ec,core_area_um2,2.1724e+06
canastero_ec,die_area_um2,2.24044e+06
canastero_ec,excepted_endpoints,2278
canastero_ec,exceptions,16
canastero_ec,hold_slack_ns,0.052125
canastero_ec,max_delays_ns,46.7817
canastero_ec,period_ns,6.7817
canastero_ec,power_mw,84.4151
canastero_ec,setup_slack_ns,0.10207
canastero_ec,synth_cells,49478
canastero_ec,timed_endpoints,22220
canastero_ec,wire_length_um,3.11362e+06
