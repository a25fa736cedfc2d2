name,figure,value
dpd_tx,adapt_lane_cycles,6322
dpd_tx,bench_adapt_cycles,6322
dpd_tx,bench_adapt_lanes,1
dpd_tx,bench_out_bits_per_cycle,8
dpd_tx,bench_rxslot_end_ns,25297
dpd_tx,bench_rxslot_start_ns,10777
dpd_tx,bench_stream_end_ns,22347
dpd_tx,bench_stream_start_ns,10597
dpd_tx,cell_area_um2,10250.5
dpd_tx,core_area_um2,31903.4
dpd_tx,die_area_um2,33510.2
dpd_tx,excepted_endpoints,5816
dpd_tx,exceptions,32
dpd_tx,hold_slack_ns,0.008698
dpd_tx,max_delays_ns,0.94
dpd_tx,period_ns,0.941176
dpd_tx,power_mw,100.766
dpd_tx,setup_slack_ns,0.03037
dpd_tx,synth_cells,64545
dpd_tx,timed_endpoints,48739
dpd_tx,wire_length_um,353385
