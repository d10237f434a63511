name,figure,value
canastero_ec,bench_cancel_db,15.6
canastero_ec,bench_cycles_per_sample,140
canastero_ec,cell_area_um2,805164
canastero_ec,core_area_um2,2.18617e+06
canastero_ec,die_area_um2,2.25443e+06
canastero_ec,excepted_endpoints,2246
canastero_ec,exceptions,16
canastero_ec,hold_slack_ns,0.048367
canastero_ec,max_delays_ns,46.7817
canastero_ec,period_ns,6.7817
canastero_ec,power_mw,85.7639
canastero_ec,setup_slack_ns,0.118055
canastero_ec,synth_cells,50702
canastero_ec,timed_endpoints,22221
canastero_ec,wire_length_um,3.24262e+06
