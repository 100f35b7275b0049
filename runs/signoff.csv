name,figure,value
dispatcher,bench_cycles,6862
dispatcher,bench_port_mdesc_per_s,706.3
dispatcher,cell_area_um2,11018.6
dispatcher,core_area_um2,189761
dispatcher,die_area_um2,191701
dispatcher,excepted_endpoints,5516
dispatcher,exceptions,12
dispatcher,hold_slack_ns,0.004212
dispatcher,max_delays_ns,11.111
dispatcher,period_ns,1.111
dispatcher,power_mw,507.279
dispatcher,setup_slack_ns,0.015555
dispatcher,synth_cells,48194
dispatcher,timed_endpoints,44316
dispatcher,wire_length_um,1.49162e+06
dispatcher_slice,bench_cycles,6862
dispatcher_slice,bench_port_mdesc_per_s,706.3
dispatcher_slice,cell_area_um2,4944.69
dispatcher_slice,core_area_um2,12083.5
dispatcher_slice,die_area_um2,12565.4
dispatcher_slice,excepted_endpoints,6212
dispatcher_slice,exceptions,6
dispatcher_slice,hold_slack_ns,0.005783
dispatcher_slice,max_delays_ns,1.111
dispatcher_slice,period_ns,1.111
dispatcher_slice,power_mw,59.8262
dispatcher_slice,setup_slack_ns,0.022366
dispatcher_slice,synth_cells,31715
dispatcher_slice,timed_endpoints,25952
dispatcher_slice,wire_length_um,216761
dispatcher_slice_eco,bench_cycles,6862
dispatcher_slice_eco,bench_port_mdesc_per_s,706.3
dispatcher_slice_eco,cell_area_um2,4959.1
dispatcher_slice_eco,core_area_um2,12083.5
dispatcher_slice_eco,die_area_um2,12565.4
dispatcher_slice_eco,excepted_endpoints,6212
dispatcher_slice_eco,exceptions,6
dispatcher_slice_eco,hold_slack_ns,0.004304
dispatcher_slice_eco,max_delays_ns,1.111
dispatcher_slice_eco,period_ns,1.111
dispatcher_slice_eco,power_mw,59.8587
dispatcher_slice_eco,setup_slack_ns,0.021125
dispatcher_slice_eco,synth_cells,31870
dispatcher_slice_eco,timed_endpoints,25958
dispatcher_slice_eco,wire_length_um,219429
