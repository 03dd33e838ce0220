name,figure,value
plainsong_hdm,bench_evict_rd_per_cycle,0.073
plainsong_hdm,bench_evict_wr_per_cycle,0.406
plainsong_hdm,bench_m2s_per_cycle,1
plainsong_hdm,bench_rd_latency_cycles,7
plainsong_hdm,bench_wr_bytes_per_cycle,64
plainsong_hdm,cell_area_um2,23778.6
plainsong_hdm,core_area_um2,52488
plainsong_hdm,die_area_um2,54606.2
plainsong_hdm,excepted_endpoints,1748
plainsong_hdm,exceptions,13
plainsong_hdm,hold_slack_ns,-0.015413
plainsong_hdm,max_delays_ns,1
plainsong_hdm,period_ns,1
plainsong_hdm,power_mw,121.53
plainsong_hdm,setup_slack_ns,-0.044993
plainsong_hdm,synth_cells,111798
plainsong_hdm,timed_endpoints,120412
plainsong_hdm,wire_length_um,1.30839e+06
