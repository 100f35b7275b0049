name,figure,value
dispatcher,bench_cycles,6862
dispatcher,bench_port_mdesc_per_s,706.3
dispatcher,cell_area_um2,11020.9
dispatcher,core_area_um2,189761
dispatcher,die_area_um2,191701
dispatcher,excepted_endpoints,5534
dispatcher,exceptions,12
dispatcher,hold_slack_ns,0.008035
dispatcher,max_delays_ns,11.111
dispatcher,period_ns,1.111
dispatcher,power_mw,511.205
dispatcher,setup_slack_ns,0.020672
dispatcher,synth_cells,48217
dispatcher,timed_endpoints,44302
dispatcher,wire_length_um,1.48974e+06
dispatcher_eco,bench_cycles,6862
dispatcher_eco,bench_port_mdesc_per_s,706.3
dispatcher_eco,cell_area_um2,11025.3
dispatcher_eco,core_area_um2,189761
dispatcher_eco,die_area_um2,191701
dispatcher_eco,excepted_endpoints,5534
dispatcher_eco,exceptions,12
dispatcher_eco,hold_slack_ns,0.008173
dispatcher_eco,max_delays_ns,11.111
dispatcher_eco,period_ns,1.111
dispatcher_eco,power_mw,511.522
dispatcher_eco,setup_slack_ns,0.021254
dispatcher_eco,synth_cells,48321
dispatcher_eco,timed_endpoints,44318
dispatcher_eco,wire_length_um,1.49162e+06
dispatcher_slice,bench_cycles,6862
dispatcher_slice,bench_port_mdesc_per_s,706.3
dispatcher_slice,cell_area_um2,4949.5
dispatcher_slice,core_area_um2,12083.5
dispatcher_slice,die_area_um2,12565.4
dispatcher_slice,excepted_endpoints,6212
dispatcher_slice,exceptions,6
dispatcher_slice,hold_slack_ns,0.009578
dispatcher_slice,max_delays_ns,1.111
dispatcher_slice,period_ns,1.111
dispatcher_slice,power_mw,60.3302
dispatcher_slice,setup_slack_ns,0.024612
dispatcher_slice,synth_cells,31429
dispatcher_slice,timed_endpoints,25988
dispatcher_slice,wire_length_um,218992
dispatcher_slice_eco,bench_cycles,6862
dispatcher_slice_eco,bench_port_mdesc_per_s,706.3
dispatcher_slice_eco,cell_area_um2,4964.61
dispatcher_slice_eco,core_area_um2,12083.5
dispatcher_slice_eco,die_area_um2,12565.4
dispatcher_slice_eco,excepted_endpoints,6212
dispatcher_slice_eco,exceptions,6
dispatcher_slice_eco,hold_slack_ns,0.010187
dispatcher_slice_eco,max_delays_ns,1.111
dispatcher_slice_eco,period_ns,1.111
dispatcher_slice_eco,power_mw,60.3692
dispatcher_slice_eco,setup_slack_ns,0.024993
dispatcher_slice_eco,synth_cells,31025
dispatcher_slice_eco,timed_endpoints,25994
dispatcher_slice_eco,wire_length_um,221820
