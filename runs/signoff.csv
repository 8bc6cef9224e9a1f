name,figure,value
zfp_coord,bench_first_rb_cycles,1832
zfp_coord,bench_rb_cycles,1536
zfp_coord,bench_slot_cycles,419624
zfp_coord,bench_stream_end_ns,31900
zfp_coord,bench_stream_start_ns,18
zfp_coord,cell_area_um2,1125.37
zfp_coord,core_area_um2,2711.18
zfp_coord,die_area_um2,2945.86
zfp_coord,excepted_endpoints,2028
zfp_coord,exceptions,8
zfp_coord,hold_slack_ns,0.008498
zfp_coord,max_delays_ns,14.8733
zfp_coord,period_ns,1.01725
zfp_coord,power_mw,15.9615
zfp_coord,setup_slack_ns,0.033846
zfp_coord,synth_cells,6480
zfp_coord,timed_endpoints,6582
zfp_coord,wire_length_um,39377.9
zfp_coord_eco,bench_first_rb_cycles,1832
zfp_coord_eco,bench_rb_cycles,1536
zfp_coord_eco,bench_slot_cycles,419624
zfp_coord_eco,bench_stream_end_ns,31900
zfp_coord_eco,bench_stream_start_ns,18
zfp_coord_eco,cell_area_um2,1143.33
zfp_coord_eco,core_area_um2,2711.18
zfp_coord_eco,die_area_um2,2945.86
zfp_coord_eco,excepted_endpoints,2028
zfp_coord_eco,exceptions,8
zfp_coord_eco,hold_slack_ns,0.008699
zfp_coord_eco,max_delays_ns,14.8733
zfp_coord_eco,period_ns,1.01725
zfp_coord_eco,power_mw,15.9616
zfp_coord_eco,setup_slack_ns,0.033846
zfp_coord_eco,synth_cells,6480
zfp_coord_eco,timed_endpoints,6582
zfp_coord_eco,wire_length_um,39469.2
zfp_coord_fast,bench_first_rb_cycles,1832
zfp_coord_fast,bench_first_rb_cycles_halt_on_error,1832
zfp_coord_fast,bench_rb_cycles,1536
zfp_coord_fast,bench_rb_cycles_halt_on_error,1544
zfp_coord_fast,bench_slot_cycles,419624
zfp_coord_fast,bench_slot_cycles_halt_on_error,418712
zfp_coord_fast,bench_slot_rbs_halt_on_error,271
zfp_coord_fast,bench_stream_end_ns,28368
zfp_coord_fast,bench_stream_start_ns,57
zfp_coord_fast,cell_area_um2,1133.61
zfp_coord_fast,core_area_um2,2711.18
zfp_coord_fast,die_area_um2,2945.86
zfp_coord_fast,excepted_endpoints,2044
zfp_coord_fast,exceptions,8
zfp_coord_fast,hold_slack_ns,0.010243
zfp_coord_fast,max_delays_ns,14.7207
zfp_coord_fast,period_ns,0.90422
zfp_coord_fast,power_mw,11.3
zfp_coord_fast,setup_slack_ns,0.012756
zfp_coord_fast,synth_cells,6179
zfp_coord_fast,timed_endpoints,6600
zfp_coord_fast,wire_length_um,40113.8
zfp_coord_lp,bench_first_rb_cycles,1832
zfp_coord_lp,bench_first_rb_cycles_halt_on_error,1833
zfp_coord_lp,bench_rb_cycles,1536
zfp_coord_lp,bench_rb_cycles_halt_on_error,1544
zfp_coord_lp,bench_slot_cycles,419624
zfp_coord_lp,bench_slot_cycles_halt_on_error,418713
zfp_coord_lp,bench_slot_rbs_halt_on_error,271
zfp_coord_lp,bench_stream_end_ns,31939
zfp_coord_lp,bench_stream_start_ns,57
zfp_coord_lp,cell_area_um2,1131.03
zfp_coord_lp,core_area_um2,2711.18
zfp_coord_lp,die_area_um2,2945.86
zfp_coord_lp,excepted_endpoints,2044
zfp_coord_lp,exceptions,8
zfp_coord_lp,hold_slack_ns,0.010692
zfp_coord_lp,max_delays_ns,14.8733
zfp_coord_lp,period_ns,1.01725
zfp_coord_lp,power_mw,10.1243
zfp_coord_lp,setup_slack_ns,0.047311
zfp_coord_lp,synth_cells,6130
zfp_coord_lp,timed_endpoints,6600
zfp_coord_lp,wire_length_um,38574.6
zfp_coord_meco,bench_first_rb_cycles,1832
zfp_coord_meco,bench_first_rb_cycles_halt_on_error,1833
zfp_coord_meco,bench_rb_cycles,1536
zfp_coord_meco,bench_rb_cycles_halt_on_error,1544
zfp_coord_meco,bench_slot_cycles,419624
zfp_coord_meco,bench_slot_cycles_halt_on_error,418713
zfp_coord_meco,bench_slot_rbs_halt_on_error,271
zfp_coord_meco,bench_stream_end_ns,31939
zfp_coord_meco,bench_stream_start_ns,57
zfp_coord_meco,cell_area_um2,1143.33
zfp_coord_meco,core_area_um2,2711.18
zfp_coord_meco,die_area_um2,2945.86
zfp_coord_meco,excepted_endpoints,2044
zfp_coord_meco,exceptions,8
zfp_coord_meco,hold_slack_ns,0.008503
zfp_coord_meco,max_delays_ns,14.8733
zfp_coord_meco,period_ns,1.01725
zfp_coord_meco,power_mw,15.9645
zfp_coord_meco,setup_slack_ns,0.033846
zfp_coord_meco,synth_cells,6179
zfp_coord_meco,timed_endpoints,6590
zfp_coord_meco,wire_length_um,39749.5
zfp_lane,bench_first_rb_cycles,1832
zfp_lane,bench_rb_cycles,1536
zfp_lane,bench_slot_cycles,419624
zfp_lane,bench_stream_end_ns,31900
zfp_lane,bench_stream_start_ns,18
zfp_lane,cell_area_um2,3097.45
zfp_lane,core_area_um2,6058.75
zfp_lane,die_area_um2,6404.94
zfp_lane,excepted_endpoints,1534
zfp_lane,exceptions,8
zfp_lane,hold_slack_ns,0.012152
zfp_lane,max_delays_ns,14.8733
zfp_lane,period_ns,1.01725
zfp_lane,power_mw,24.2449
zfp_lane,setup_slack_ns,0.018715
zfp_lane,synth_cells,19102
zfp_lane,timed_endpoints,14284
zfp_lane,wire_length_um,92973.4
zfp_lane_eco,bench_first_rb_cycles,1832
zfp_lane_eco,bench_rb_cycles,1536
zfp_lane_eco,bench_slot_cycles,419624
zfp_lane_eco,bench_stream_end_ns,31939
zfp_lane_eco,bench_stream_start_ns,57
zfp_lane_eco,cell_area_um2,3229.88
zfp_lane_eco,core_area_um2,6058.75
zfp_lane_eco,die_area_um2,6404.94
zfp_lane_eco,excepted_endpoints,2012
zfp_lane_eco,exceptions,8
zfp_lane_eco,hold_slack_ns,0.010374
zfp_lane_eco,max_delays_ns,14.8733
zfp_lane_eco,period_ns,1.01725
zfp_lane_eco,power_mw,24.453
zfp_lane_eco,setup_slack_ns,0.018403
zfp_lane_eco,synth_cells,19517
zfp_lane_eco,timed_endpoints,14645
zfp_lane_eco,wire_length_um,121214
zfp_lane_fast,bench_first_rb_cycles,1832
zfp_lane_fast,bench_rb_cycles,1536
zfp_lane_fast,bench_slot_cycles,419624
zfp_lane_fast,bench_stream_end_ns,28368
zfp_lane_fast,bench_stream_start_ns,57
zfp_lane_fast,cell_area_um2,3332.45
zfp_lane_fast,core_area_um2,6058.75
zfp_lane_fast,die_area_um2,6404.94
zfp_lane_fast,excepted_endpoints,2020
zfp_lane_fast,exceptions,8
zfp_lane_fast,hold_slack_ns,0.009425
zfp_lane_fast,max_delays_ns,14.7207
zfp_lane_fast,period_ns,0.90422
zfp_lane_fast,power_mw,14.8794
zfp_lane_fast,setup_slack_ns,0.012583
zfp_lane_fast,synth_cells,20028
zfp_lane_fast,timed_endpoints,14670
zfp_lane_fast,wire_length_um,103883
zfp_lane_lp,bench_first_rb_cycles,1832
zfp_lane_lp,bench_rb_cycles,1536
zfp_lane_lp,bench_slot_cycles,419624
zfp_lane_lp,bench_stream_end_ns,31939
zfp_lane_lp,bench_stream_start_ns,57
zfp_lane_lp,cell_area_um2,3232.21
zfp_lane_lp,core_area_um2,6058.75
zfp_lane_lp,die_area_um2,6404.94
zfp_lane_lp,excepted_endpoints,2024
zfp_lane_lp,exceptions,8
zfp_lane_lp,hold_slack_ns,0.01048
zfp_lane_lp,max_delays_ns,14.8733
zfp_lane_lp,period_ns,1.01725
zfp_lane_lp,power_mw,13.2264
zfp_lane_lp,setup_slack_ns,0.024896
zfp_lane_lp,synth_cells,19505
zfp_lane_lp,timed_endpoints,14672
zfp_lane_lp,wire_length_um,100893
zfp_top,bench_first_rb_cycles,1832
zfp_top,bench_rb_cycles,1536
zfp_top,bench_slot_cycles,419624
zfp_top,bench_stream_end_ns,31900
zfp_top,bench_stream_start_ns,18
zfp_top,cell_area_um2,1542.93
zfp_top,core_area_um2,13487.3
zfp_top,die_area_um2,50968.9
zfp_top,excepted_endpoints,2842
zfp_top,exceptions,8
zfp_top,hold_slack_ns,0.012649
zfp_top,max_delays_ns,11.0173
zfp_top,period_ns,1.01725
zfp_top,power_mw,116.666
zfp_top,setup_slack_ns,0.051737
zfp_top,synth_cells,6424
zfp_top,timed_endpoints,9800
zfp_top,wire_length_um,104251
zfp_top_compact,bench_first_rb_cycles,1832
zfp_top_compact,bench_first_rb_cycles_halt_on_error,1833
zfp_top_compact,bench_rb_cycles,1536
zfp_top_compact,bench_rb_cycles_halt_on_error,1544
zfp_top_compact,bench_slot_cycles,419624
zfp_top_compact,bench_slot_cycles_halt_on_error,418713
zfp_top_compact,bench_slot_rbs_halt_on_error,271
zfp_top_compact,bench_stream_end_ns,31939
zfp_top_compact,bench_stream_start_ns,57
zfp_top_compact,cell_area_um2,1559.4
zfp_top_compact,core_area_um2,6606.96
zfp_top_compact,die_area_um2,42225.5
zfp_top_compact,excepted_endpoints,2842
zfp_top_compact,exceptions,8
zfp_top_compact,hold_slack_ns,0.012044
zfp_top_compact,max_delays_ns,11.0173
zfp_top_compact,period_ns,1.01725
zfp_top_compact,power_mw,66.6651
zfp_top_compact,setup_slack_ns,0.05523
zfp_top_compact,synth_cells,6424
zfp_top_compact,timed_endpoints,9800
zfp_top_compact,wire_length_um,99433.4
zfp_top_eco,bench_first_rb_cycles,1832
zfp_top_eco,bench_rb_cycles,1536
zfp_top_eco,bench_slot_cycles,419624
zfp_top_eco,bench_stream_end_ns,31939
zfp_top_eco,bench_stream_start_ns,57
zfp_top_eco,cell_area_um2,1575
zfp_top_eco,core_area_um2,13487.3
zfp_top_eco,die_area_um2,50968.9
zfp_top_eco,excepted_endpoints,2842
zfp_top_eco,exceptions,8
zfp_top_eco,hold_slack_ns,0.012649
zfp_top_eco,max_delays_ns,11.0173
zfp_top_eco,period_ns,1.01725
zfp_top_eco,power_mw,117.499
zfp_top_eco,setup_slack_ns,0.051714
zfp_top_eco,synth_cells,6424
zfp_top_eco,timed_endpoints,9800
zfp_top_eco,wire_length_um,104407
zfp_top_fast,bench_first_rb_cycles,1832
zfp_top_fast,bench_first_rb_cycles_halt_on_error,1832
zfp_top_fast,bench_rb_cycles,1536
zfp_top_fast,bench_rb_cycles_halt_on_error,1544
zfp_top_fast,bench_slot_cycles,419624
zfp_top_fast,bench_slot_cycles_halt_on_error,418712
zfp_top_fast,bench_slot_rbs_halt_on_error,271
zfp_top_fast,bench_stream_end_ns,28368
zfp_top_fast,bench_stream_start_ns,57
zfp_top_fast,cell_area_um2,1564.7
zfp_top_fast,core_area_um2,6606.96
zfp_top_fast,die_area_um2,42225.5
zfp_top_fast,excepted_endpoints,2842
zfp_top_fast,exceptions,8
zfp_top_fast,hold_slack_ns,0.015261
zfp_top_fast,max_delays_ns,10.9042
zfp_top_fast,period_ns,0.90422
zfp_top_fast,power_mw,74.9617
zfp_top_fast,setup_slack_ns,0.017234
zfp_top_fast,synth_cells,6485
zfp_top_fast,timed_endpoints,9800
zfp_top_fast,wire_length_um,99662
zfp_top_lp,bench_first_rb_cycles,1832
zfp_top_lp,bench_first_rb_cycles_halt_on_error,1833
zfp_top_lp,bench_rb_cycles,1536
zfp_top_lp,bench_rb_cycles_halt_on_error,1544
zfp_top_lp,bench_slot_cycles,419624
zfp_top_lp,bench_slot_cycles_halt_on_error,418713
zfp_top_lp,bench_slot_rbs_halt_on_error,271
zfp_top_lp,bench_stream_end_ns,31939
zfp_top_lp,bench_stream_start_ns,57
zfp_top_lp,cell_area_um2,1575
zfp_top_lp,core_area_um2,13487.3
zfp_top_lp,die_area_um2,50968.9
zfp_top_lp,excepted_endpoints,2842
zfp_top_lp,exceptions,8
zfp_top_lp,hold_slack_ns,0.012649
zfp_top_lp,max_delays_ns,11.0173
zfp_top_lp,period_ns,1.01725
zfp_top_lp,power_mw,66.7568
zfp_top_lp,setup_slack_ns,0.051714
zfp_top_lp,synth_cells,6424
zfp_top_lp,timed_endpoints,9800
zfp_top_lp,wire_length_um,104407
zfp_top_meco,bench_first_rb_cycles,1832
zfp_top_meco,bench_first_rb_cycles_halt_on_error,1833
zfp_top_meco,bench_rb_cycles,1536
zfp_top_meco,bench_rb_cycles_halt_on_error,1544
zfp_top_meco,bench_slot_cycles,419624
zfp_top_meco,bench_slot_cycles_halt_on_error,418713
zfp_top_meco,bench_slot_rbs_halt_on_error,271
zfp_top_meco,bench_stream_end_ns,31939
zfp_top_meco,bench_stream_start_ns,57
zfp_top_meco,cell_area_um2,1575
zfp_top_meco,core_area_um2,13487.3
zfp_top_meco,die_area_um2,50968.9
zfp_top_meco,excepted_endpoints,2842
zfp_top_meco,exceptions,8
zfp_top_meco,hold_slack_ns,0.012649
zfp_top_meco,max_delays_ns,11.0173
zfp_top_meco,period_ns,1.01725
zfp_top_meco,power_mw,117.502
zfp_top_meco,setup_slack_ns,0.051714
zfp_top_meco,synth_cells,6424
zfp_top_meco,timed_endpoints,9800
zfp_top_meco,wire_length_um,104407
