name,figure,value
canastero_ec,bench_cycles_per_sample,140
canastero_ec,cell_area_um2,1.03955e+06
canastero_ec,core_area_um2,2.54226e+06
canastero_ec,die_area_um2,2.61582e+06
canastero_ec,excepted_endpoints,2276
canastero_ec,exceptions,16
canastero_ec,hold_slack_ns,0.036306
canastero_ec,max_delays_ns,46.7817
canastero_ec,period_ns,6.7817
canastero_ec,power_mw,90.6376
canastero_ec,setup_slack_ns,0.019544
canastero_ec,synth_cells,75653
canastero_ec,timed_endpoints,22443
canastero_ec,wire_length_um,4.43758e+06
