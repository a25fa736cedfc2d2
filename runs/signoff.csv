name,figure,value
dpd_tx,adapt_lane_cycles,6322
dpd_tx,bench_adapt_cycles,6322
dpd_tx,bench_adapt_lanes,1
dpd_tx,bench_out_bits_per_cycle,8
dpd_tx,bench_rxslot_end_ns,25297
dpd_tx,bench_rxslot_start_ns,10777
dpd_tx,bench_stream_end_ns,22347
dpd_tx,bench_stream_start_ns,10597
dpd_tx,cell_area_um2,12063.7
dpd_tx,core_area_um2,31903.4
dpd_tx,die_area_um2,33510.2
dpd_tx,excepted_endpoints,5748
dpd_tx,exceptions,32
dpd_tx,hold_slack_ns,0.007912
dpd_tx,max_delays_ns,0.94
dpd_tx,period_ns,0.941176
dpd_tx,power_mw,105.412
dpd_tx,setup_slack_ns,0.027952
dpd_tx,synth_cells,76460
dpd_tx,timed_endpoints,50083
dpd_tx,wire_length_um,394358
dpd_tx-eco,adapt_lane_cycles,6322
dpd_tx-eco,bench_adapt_cycles,6322
dpd_tx-eco,bench_adapt_lanes,1
dpd_tx-eco,bench_out_bits_per_cycle,8
dpd_tx-eco,bench_rxslot_end_ns,25297
dpd_tx-eco,bench_rxslot_start_ns,10777
dpd_tx-eco,bench_stream_end_ns,22347
dpd_tx-eco,bench_stream_start_ns,10597
dpd_tx-eco,cell_area_um2,12066.7
dpd_tx-eco,core_area_um2,31903.4
dpd_tx-eco,die_area_um2,33510.2
dpd_tx-eco,excepted_endpoints,5750
dpd_tx-eco,exceptions,32
dpd_tx-eco,hold_slack_ns,0.007911
dpd_tx-eco,max_delays_ns,0.94
dpd_tx-eco,period_ns,0.941176
dpd_tx-eco,power_mw,105.417
dpd_tx-eco,setup_slack_ns,0.027964
dpd_tx-eco,synth_cells,76228
dpd_tx-eco,timed_endpoints,50087
dpd_tx-eco,wire_length_um,394602
