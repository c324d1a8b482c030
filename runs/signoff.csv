name,figure,value
feq_part,bench_cycles_per_symbol,128
feq_part,bench_peak_end_ns,7357
feq_part,bench_peak_start_ns,5370
feq_part,bench_update_cycles,2561
feq_part,cell_area_um2,4705.8
feq_part,core_area_um2,14205.6
feq_part,die_area_um2,14205.6
feq_part,excepted_endpoints,0
feq_part,exceptions,2
feq_part,hold_slack_ns,0.008331
feq_part,period_ns,0.8889
feq_part,power_mw,34.8667
feq_part,setup_slack_ns,0.037247
feq_part,synth_cells,28303
feq_part,timed_endpoints,20958
feq_part,wire_length_um,193162
feq_part_1200,bench_cycles_per_symbol,128
feq_part_1200,bench_peak_end_ns,6902
feq_part_1200,bench_peak_start_ns,5039
feq_part_1200,bench_update_cycles,2561
feq_part_1200,cell_area_um2,4792.02
feq_part_1200,core_area_um2,14205.6
feq_part_1200,die_area_um2,14205.6
feq_part_1200,excepted_endpoints,0
feq_part_1200,exceptions,2
feq_part_1200,hold_slack_ns,0.013411
feq_part_1200,period_ns,0.8333
feq_part_1200,power_mw,37.8877
feq_part_1200,setup_slack_ns,0.036271
feq_part_1200,synth_cells,28714
feq_part_1200,timed_endpoints,20958
feq_part_1200,wire_length_um,201171
feq_part_compact,bench_cycles_per_symbol,128
feq_part_compact,bench_peak_end_ns,6902
feq_part_compact,bench_peak_start_ns,5039
feq_part_compact,bench_update_cycles,2561
feq_part_compact,cell_area_um2,4640.17
feq_part_compact,core_area_um2,12246.5
feq_part_compact,die_area_um2,12246.5
feq_part_compact,excepted_endpoints,0
feq_part_compact,exceptions,1
feq_part_compact,hold_slack_ns,0.013015
feq_part_compact,period_ns,0.8333
feq_part_compact,power_mw,28.2043
feq_part_compact,setup_slack_ns,0.030411
feq_part_compact,synth_cells,27600
feq_part_compact,timed_endpoints,26084
feq_part_compact,wire_length_um,185176
feq_part_lp,bench_cycles_per_symbol,128
feq_part_lp,bench_peak_end_ns,6902
feq_part_lp,bench_peak_start_ns,5039
feq_part_lp,bench_update_cycles,2561
feq_part_lp,cell_area_um2,4774.18
feq_part_lp,core_area_um2,14205.6
feq_part_lp,die_area_um2,14205.6
feq_part_lp,excepted_endpoints,0
feq_part_lp,exceptions,1
feq_part_lp,hold_slack_ns,0.012138
feq_part_lp,period_ns,0.8333
feq_part_lp,power_mw,28.2408
feq_part_lp,setup_slack_ns,0.026615
feq_part_lp,synth_cells,27600
feq_part_lp,timed_endpoints,26087
feq_part_lp,wire_length_um,189347
feq_part_rf,bench_cycles_per_symbol,128
feq_part_rf,bench_peak_end_ns,6902
feq_part_rf,bench_peak_start_ns,5039
feq_part_rf,bench_update_cycles,2561
feq_part_rf,cell_area_um2,4698.27
feq_part_rf,core_area_um2,11847.6
feq_part_rf,die_area_um2,11847.6
feq_part_rf,excepted_endpoints,0
feq_part_rf,exceptions,1
feq_part_rf,hold_slack_ns,0.008682
feq_part_rf,period_ns,0.8333
feq_part_rf,power_mw,28.4157
feq_part_rf,setup_slack_ns,0.034314
feq_part_rf,synth_cells,28140
feq_part_rf,timed_endpoints,26180
feq_part_rf,wire_length_um,186047
feq_part_spares,bench_cycles_per_symbol,128
feq_part_spares,bench_peak_end_ns,6902
feq_part_spares,bench_peak_start_ns,5039
feq_part_spares,bench_update_cycles,2561
feq_part_spares,cell_area_um2,4858.27
feq_part_spares,core_area_um2,14205.6
feq_part_spares,die_area_um2,14205.6
feq_part_spares,excepted_endpoints,0
feq_part_spares,exceptions,2
feq_part_spares,hold_slack_ns,0.010615
feq_part_spares,period_ns,0.8333
feq_part_spares,power_mw,37.6829
feq_part_spares,setup_slack_ns,0.03546
feq_part_spares,synth_cells,28714
feq_part_spares,timed_endpoints,21048
feq_part_spares,wire_length_um,201891
feq_top,bench_cycles_per_symbol,128
feq_top,bench_peak_end_ns,7357
feq_top,bench_peak_start_ns,5370
feq_top,bench_update_cycles,2561
feq_top,cell_area_um2,2597.86
feq_top,core_area_um2,74447.2
feq_top,die_area_um2,74447.2
feq_top,excepted_endpoints,128
feq_top,exceptions,14
feq_top,hold_slack_ns,0.012845
feq_top,max_delays_ns,10.8889
feq_top,period_ns,0.8889
feq_top,power_mw,171.465
feq_top,setup_slack_ns,0.076072
feq_top,synth_cells,13977
feq_top,timed_endpoints,15088
feq_top,wire_length_um,209544
feq_top_1200,bench_cycles_per_symbol,128
feq_top_1200,bench_peak_end_ns,6902
feq_top_1200,bench_peak_start_ns,5039
feq_top_1200,bench_update_cycles,2561
feq_top_1200,cell_area_um2,2733.5
feq_top_1200,core_area_um2,74447.2
feq_top_1200,die_area_um2,74447.2
feq_top_1200,excepted_endpoints,136
feq_top_1200,exceptions,14
feq_top_1200,hold_slack_ns,0.012735
feq_top_1200,max_delays_ns,10.8333
feq_top_1200,period_ns,0.8333
feq_top_1200,power_mw,186.039
feq_top_1200,setup_slack_ns,0.032178
feq_top_1200,synth_cells,14483
feq_top_1200,timed_endpoints,15116
feq_top_1200,wire_length_um,215503
feq_top_compact,bench_cycles_per_symbol,128
feq_top_compact,bench_peak_end_ns,6902
feq_top_compact,bench_peak_start_ns,5039
feq_top_compact,bench_update_cycles,2561
feq_top_compact,cell_area_um2,2786.68
feq_top_compact,core_area_um2,65702.7
feq_top_compact,die_area_um2,65702.7
feq_top_compact,excepted_endpoints,6642
feq_top_compact,exceptions,13
feq_top_compact,hold_slack_ns,0.01424
feq_top_compact,max_delays_ns,10.8333
feq_top_compact,period_ns,0.8333
feq_top_compact,power_mw,147.039
feq_top_compact,setup_slack_ns,0.072489
feq_top_compact,synth_cells,14641
feq_top_compact,timed_endpoints,18513
feq_top_compact,wire_length_um,207346
feq_top_eco1,bench_cycles_per_symbol,128
feq_top_eco1,bench_peak_end_ns,7357
feq_top_eco1,bench_peak_start_ns,5370
feq_top_eco1,bench_update_cycles,2561
feq_top_eco1,cell_area_um2,2614.69
feq_top_eco1,core_area_um2,74447.2
feq_top_eco1,die_area_um2,74447.2
feq_top_eco1,excepted_endpoints,136
feq_top_eco1,exceptions,14
feq_top_eco1,hold_slack_ns,0.005216
feq_top_eco1,max_delays_ns,10.8889
feq_top_eco1,period_ns,0.8889
feq_top_eco1,power_mw,171.494
feq_top_eco1,setup_slack_ns,0.075958
feq_top_eco1,synth_cells,14114
feq_top_eco1,timed_endpoints,15116
feq_top_eco1,wire_length_um,213688
feq_top_eco2,bench_cycles_per_symbol,128
feq_top_eco2,bench_peak_end_ns,6902
feq_top_eco2,bench_peak_start_ns,5039
feq_top_eco2,bench_update_cycles,2561
feq_top_eco2,cell_area_um2,2812.26
feq_top_eco2,core_area_um2,74447.2
feq_top_eco2,die_area_um2,74447.2
feq_top_eco2,excepted_endpoints,136
feq_top_eco2,exceptions,14
feq_top_eco2,hold_slack_ns,0.012926
feq_top_eco2,max_delays_ns,10.8333
feq_top_eco2,period_ns,0.8333
feq_top_eco2,power_mw,185.445
feq_top_eco2,setup_slack_ns,0.03569
feq_top_eco2,synth_cells,14559
feq_top_eco2,timed_endpoints,15232
feq_top_eco2,wire_length_um,217331
feq_top_eco3,bench_cycles_per_symbol,128
feq_top_eco3,bench_peak_end_ns,6902
feq_top_eco3,bench_peak_start_ns,5039
feq_top_eco3,bench_update_cycles,2561
feq_top_eco3,cell_area_um2,2786.68
feq_top_eco3,core_area_um2,65702.7
feq_top_eco3,die_area_um2,65702.7
feq_top_eco3,excepted_endpoints,6646
feq_top_eco3,exceptions,13
feq_top_eco3,hold_slack_ns,0.014247
feq_top_eco3,max_delays_ns,10.8333
feq_top_eco3,period_ns,0.8333
feq_top_eco3,power_mw,147.045
feq_top_eco3,setup_slack_ns,0.072461
feq_top_eco3,synth_cells,14583
feq_top_eco3,timed_endpoints,18523
feq_top_eco3,wire_length_um,207709
feq_top_lp,bench_cycles_per_symbol,128
feq_top_lp,bench_peak_end_ns,6902
feq_top_lp,bench_peak_start_ns,5039
feq_top_lp,bench_update_cycles,2561
feq_top_lp,cell_area_um2,3203.09
feq_top_lp,core_area_um2,74447.2
feq_top_lp,die_area_um2,74447.2
feq_top_lp,excepted_endpoints,6636
feq_top_lp,exceptions,13
feq_top_lp,hold_slack_ns,0.011783
feq_top_lp,max_delays_ns,10.8333
feq_top_lp,period_ns,0.8333
feq_top_lp,power_mw,148.233
feq_top_lp,setup_slack_ns,0.02601
feq_top_lp,synth_cells,14641
feq_top_lp,timed_endpoints,18504
feq_top_lp,wire_length_um,217614
feq_top_rf,bench_cycles_per_symbol,128
feq_top_rf,bench_peak_end_ns,6902
feq_top_rf,bench_peak_start_ns,5039
feq_top_rf,bench_update_cycles,2561
feq_top_rf,cell_area_um2,2757.97
feq_top_rf,core_area_um2,63224.1
feq_top_rf,die_area_um2,63224.1
feq_top_rf,excepted_endpoints,6662
feq_top_rf,exceptions,13
feq_top_rf,hold_slack_ns,0.014356
feq_top_rf,max_delays_ns,10.8333
feq_top_rf,period_ns,0.8333
feq_top_rf,power_mw,148.263
feq_top_rf,setup_slack_ns,0.062947
feq_top_rf,synth_cells,14492
feq_top_rf,timed_endpoints,18659
feq_top_rf,wire_length_um,213202
feq_top_spares,bench_cycles_per_symbol,128
feq_top_spares,bench_peak_end_ns,6902
feq_top_spares,bench_peak_start_ns,5039
feq_top_spares,bench_update_cycles,2561
feq_top_spares,cell_area_um2,2812.26
feq_top_spares,core_area_um2,74447.2
feq_top_spares,die_area_um2,74447.2
feq_top_spares,excepted_endpoints,136
feq_top_spares,exceptions,14
feq_top_spares,hold_slack_ns,0.012927
feq_top_spares,max_delays_ns,10.8333
feq_top_spares,period_ns,0.8333
feq_top_spares,power_mw,185.41
feq_top_spares,setup_slack_ns,0.035691
feq_top_spares,synth_cells,14483
feq_top_spares,timed_endpoints,15212
feq_top_spares,wire_length_um,216554
