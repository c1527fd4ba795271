name,figure,value
extrinsic_store,bench_cycles,15116
extrinsic_store,bench_dec_read_latency,2
extrinsic_store,bench_det_read_latency,3
extrinsic_store,bench_llrs_per_clk_s,4
extrinsic_store,cell_area_um2,962245
extrinsic_store,core_area_um2,3.73334e+06
extrinsic_store,die_area_um2,3.79955e+06
extrinsic_store,excepted_endpoints,3458
extrinsic_store,exceptions,12
extrinsic_store,hold_slack_ns,0.138735
extrinsic_store,max_delays_ns,28.695
extrinsic_store,period_ns,8.695
extrinsic_store,power_mw,22.2888
extrinsic_store,setup_slack_ns,0.675414
extrinsic_store,synth_cells,25798
extrinsic_store,timed_endpoints,48124
extrinsic_store,wire_length_um,4.36166e+06
extrinsic_store_eco,bench_cycles,15116
extrinsic_store_eco,bench_dec_read_latency,2
extrinsic_store_eco,bench_det_read_latency,3
extrinsic_store_eco,bench_llrs_per_clk_s,4
extrinsic_store_eco,cell_area_um2,962245
extrinsic_store_eco,core_area_um2,3.73334e+06
extrinsic_store_eco,die_area_um2,3.79955e+06
extrinsic_store_eco,excepted_endpoints,3458
extrinsic_store_eco,exceptions,12
extrinsic_store_eco,hold_slack_ns,0.138738
extrinsic_store_eco,max_delays_ns,28.695
extrinsic_store_eco,period_ns,8.695
extrinsic_store_eco,power_mw,22.289
extrinsic_store_eco,setup_slack_ns,0.675415
extrinsic_store_eco,synth_cells,25742
extrinsic_store_eco,timed_endpoints,48124
extrinsic_store_eco,wire_length_um,4.36273e+06
