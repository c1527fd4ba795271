name,figure,value
extrinsic_store,bench_cycles,15120
extrinsic_store,bench_dec_read_latency,2
extrinsic_store,bench_det_read_latency,3
extrinsic_store,bench_llrs_per_clk_s,4
extrinsic_store,cell_area_um2,978589
extrinsic_store,core_area_um2,3.35128e+06
extrinsic_store,die_area_um2,3.41403e+06
extrinsic_store,excepted_endpoints,5744
extrinsic_store,exceptions,15
extrinsic_store,hold_slack_ns,0.127682
extrinsic_store,max_delays_ns,28.695
extrinsic_store,period_ns,8.695
extrinsic_store,power_mw,23.1805
extrinsic_store,setup_slack_ns,0.819322
extrinsic_store,synth_cells,25868
extrinsic_store,timed_endpoints,82624
extrinsic_store,wire_length_um,4.41828e+06
extrinsic_store_125,bench_cycles,15167
extrinsic_store_125,bench_dec_read_latency,2
extrinsic_store_125,bench_det_read_latency,3
extrinsic_store_125,bench_llrs_per_clk_s,4
extrinsic_store_125,cell_area_um2,978589
extrinsic_store_125,core_area_um2,3.35128e+06
extrinsic_store_125,die_area_um2,3.41403e+06
extrinsic_store_125,excepted_endpoints,5744
extrinsic_store_125,exceptions,15
extrinsic_store_125,hold_slack_ns,0.127682
extrinsic_store_125,max_delays_ns,28
extrinsic_store_125,period_ns,8
extrinsic_store_125,power_mw,25.0464
extrinsic_store_125,setup_slack_ns,0.471823
extrinsic_store_125,synth_cells,25868
extrinsic_store_125,timed_endpoints,82624
extrinsic_store_125,wire_length_um,4.41828e+06
extrinsic_store_4x1024,bench_cycles,15120
extrinsic_store_4x1024,bench_dec_read_latency,2
extrinsic_store_4x1024,bench_det_read_latency,3
extrinsic_store_4x1024,bench_llrs_per_clk_s,4
extrinsic_store_4x1024,cell_area_um2,646874
extrinsic_store_4x1024,core_area_um2,2.93741e+06
extrinsic_store_4x1024,die_area_um2,2.99617e+06
extrinsic_store_4x1024,excepted_endpoints,5008
extrinsic_store_4x1024,exceptions,15
extrinsic_store_4x1024,hold_slack_ns,0.124035
extrinsic_store_4x1024,max_delays_ns,28.695
extrinsic_store_4x1024,period_ns,8.695
extrinsic_store_4x1024,power_mw,22.1102
extrinsic_store_4x1024,setup_slack_ns,0.791275
extrinsic_store_4x1024,synth_cells,18156
extrinsic_store_4x1024,timed_endpoints,54063
extrinsic_store_4x1024,wire_length_um,2.6774e+06
