name,figure,value
pdwc,bench_merge_latency_cycles,13
pdwc,bench_write_gbps,76.83
pdwc,cell_area_um2,21409.7
pdwc,core_area_um2,178488
pdwc,die_area_um2,181063
pdwc,excepted_endpoints,3058
pdwc,exceptions,22
pdwc,hold_slack_ns,0.003631
pdwc,max_delays_ns,10.833
pdwc,period_ns,0.833
pdwc,power_mw,927.558
pdwc,setup_slack_ns,0.015092
pdwc,synth_cells,77693
pdwc,timed_endpoints,144279
pdwc,wire_length_um,2.11957e+06
pdwc_slice,bench_merge_latency_cycles,13
pdwc_slice,bench_write_gbps,76.83
pdwc_slice,cell_area_um2,15380.6
pdwc_slice,core_area_um2,29272.2
pdwc_slice,die_area_um2,29643.4
pdwc_slice,excepted_endpoints,0
pdwc_slice,exceptions,4
pdwc_slice,hold_slack_ns,0.010245
pdwc_slice,period_ns,0.833
pdwc_slice,power_mw,210.257
pdwc_slice,setup_slack_ns,0.014264
pdwc_slice,synth_cells,65574
pdwc_slice,timed_endpoints,107870
pdwc_slice,wire_length_um,899022
