name,figure,value
pdwc_slice,bench_merge_latency_cycles,13
pdwc_slice,bench_write_gbps,76.83
pdwc_slice,cell_area_um2,15422.6
pdwc_slice,core_area_um2,29272.2
pdwc_slice,die_area_um2,29643.4
pdwc_slice,excepted_endpoints,0
pdwc_slice,exceptions,4
pdwc_slice,hold_slack_ns,0.007798
pdwc_slice,period_ns,0.833
pdwc_slice,power_mw,208.809
pdwc_slice,setup_slack_ns,0.015104
pdwc_slice,synth_cells,65574
pdwc_slice,timed_endpoints,107870
pdwc_slice,wire_length_um,899315
