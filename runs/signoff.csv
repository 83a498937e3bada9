name,figure,value
sardoal_dpd,bench_engine_cycles_per_row,224
sardoal_dpd,bench_forward_latency_cycles,13
sardoal_dpd,bench_passthrough_latency_cycles,2
sardoal_dpd,bench_tx_samples_per_cycle,1
sardoal_dpd,cell_area_um2,13639.1
sardoal_dpd,core_area_um2,29594
sardoal_dpd,die_area_um2,31120.1
sardoal_dpd,excepted_endpoints,164
sardoal_dpd,exceptions,11
sardoal_dpd,hold_slack_ns,0.000603
sardoal_dpd,max_delays_ns,0.941
sardoal_dpd,period_ns,0.941176
sardoal_dpd,power_mw,49.572
sardoal_dpd,setup_slack_ns,0.03569
sardoal_dpd,synth_cells,108190
sardoal_dpd,timed_endpoints,34599
sardoal_dpd,wire_length_um,513237
sardoal_dpd_1200,bench_align0_delay_samples,33
sardoal_dpd_1200,bench_align0_filter_settings,1
sardoal_dpd_1200,bench_align0_fit_gain_db,31.2
sardoal_dpd_1200,bench_align0_float_distance_db,-79.7
sardoal_dpd_1200,bench_align0_nmse_gain_db,27.6
sardoal_dpd_1200,bench_align1_delay_samples,32.5
sardoal_dpd_1200,bench_align1_filter_settings,1
sardoal_dpd_1200,bench_align1_fit_gain_db,30.5
sardoal_dpd_1200,bench_align1_float_distance_db,-77.5
sardoal_dpd_1200,bench_align1_nmse_gain_db,24
sardoal_dpd_1200,bench_align2_delay_samples,33.37
sardoal_dpd_1200,bench_align2_filter_settings,1
sardoal_dpd_1200,bench_align2_fit_gain_db,31.4
sardoal_dpd_1200,bench_align2_float_distance_db,-77
sardoal_dpd_1200,bench_align2_nmse_gain_db,19.6
sardoal_dpd_1200,bench_engine_cycles_per_row,224
sardoal_dpd_1200,bench_forward_latency_cycles,13
sardoal_dpd_1200,bench_passthrough_latency_cycles,2
sardoal_dpd_1200,bench_tx_samples_per_cycle,1
sardoal_dpd_1200,cell_area_um2,16114.5
sardoal_dpd_1200,core_area_um2,29594
sardoal_dpd_1200,die_area_um2,31120.1
sardoal_dpd_1200,excepted_endpoints,192
sardoal_dpd_1200,exceptions,14
sardoal_dpd_1200,hold_slack_ns,0.012046
sardoal_dpd_1200,max_delays_ns,0.833
sardoal_dpd_1200,period_ns,0.833333
sardoal_dpd_1200,power_mw,59.9751
sardoal_dpd_1200,setup_slack_ns,0.005279
sardoal_dpd_1200,synth_cells,129769
sardoal_dpd_1200,timed_endpoints,56665
sardoal_dpd_1200,wire_length_um,647801
sardoal_dpd_1_4,bench_align0_delay_samples,33
sardoal_dpd_1_4,bench_align0_filter_settings,1
sardoal_dpd_1_4,bench_align0_fit_gain_db,31.2
sardoal_dpd_1_4,bench_align0_float_distance_db,-80
sardoal_dpd_1_4,bench_align0_nmse_gain_db,27.5
sardoal_dpd_1_4,bench_align1_delay_samples,32.5
sardoal_dpd_1_4,bench_align1_filter_settings,1
sardoal_dpd_1_4,bench_align1_fit_gain_db,30.5
sardoal_dpd_1_4,bench_align1_float_distance_db,-77.5
sardoal_dpd_1_4,bench_align1_nmse_gain_db,24
sardoal_dpd_1_4,bench_align2_delay_samples,33.37
sardoal_dpd_1_4,bench_align2_filter_settings,1
sardoal_dpd_1_4,bench_align2_fit_gain_db,31.3
sardoal_dpd_1_4,bench_align2_float_distance_db,-76.8
sardoal_dpd_1_4,bench_align2_nmse_gain_db,19.1
sardoal_dpd_1_4,bench_engine_cycles_per_row,224
sardoal_dpd_1_4,bench_forward_latency_cycles,13
sardoal_dpd_1_4,bench_passthrough_latency_cycles,2
sardoal_dpd_1_4,bench_tx_samples_per_cycle,1
sardoal_dpd_1_4,cell_area_um2,16092.3
sardoal_dpd_1_4,core_area_um2,29594
sardoal_dpd_1_4,die_area_um2,31120.1
sardoal_dpd_1_4,excepted_endpoints,192
sardoal_dpd_1_4,exceptions,14
sardoal_dpd_1_4,hold_slack_ns,0.01142
sardoal_dpd_1_4,max_delays_ns,0.941
sardoal_dpd_1_4,period_ns,0.941176
sardoal_dpd_1_4,power_mw,52.2205
sardoal_dpd_1_4,setup_slack_ns,0.027837
sardoal_dpd_1_4,synth_cells,129554
sardoal_dpd_1_4,timed_endpoints,56659
sardoal_dpd_1_4,wire_length_um,637514
sardoal_dpd_capture_timing,bench_engine_cycles_per_row,224
sardoal_dpd_capture_timing,bench_forward_latency_cycles,13
sardoal_dpd_capture_timing,bench_passthrough_latency_cycles,2
sardoal_dpd_capture_timing,bench_tx_samples_per_cycle,1
sardoal_dpd_capture_timing,cell_area_um2,13642.8
sardoal_dpd_capture_timing,core_area_um2,29594
sardoal_dpd_capture_timing,die_area_um2,31120.1
sardoal_dpd_capture_timing,excepted_endpoints,164
sardoal_dpd_capture_timing,exceptions,14
sardoal_dpd_capture_timing,hold_slack_ns,0.007522
sardoal_dpd_capture_timing,max_delays_ns,0.941
sardoal_dpd_capture_timing,period_ns,0.941176
sardoal_dpd_capture_timing,power_mw,49.5748
sardoal_dpd_capture_timing,setup_slack_ns,0.036344
sardoal_dpd_capture_timing,synth_cells,108288
sardoal_dpd_capture_timing,timed_endpoints,51910
sardoal_dpd_capture_timing,wire_length_um,513556
sardoal_dpd_swap_irq,bench_engine_cycles_per_row,224
sardoal_dpd_swap_irq,bench_forward_latency_cycles,13
sardoal_dpd_swap_irq,bench_passthrough_latency_cycles,2
sardoal_dpd_swap_irq,bench_tx_samples_per_cycle,1
sardoal_dpd_swap_irq,cell_area_um2,13642.8
sardoal_dpd_swap_irq,core_area_um2,29594
sardoal_dpd_swap_irq,die_area_um2,31120.1
sardoal_dpd_swap_irq,excepted_endpoints,164
sardoal_dpd_swap_irq,exceptions,11
sardoal_dpd_swap_irq,hold_slack_ns,0.007522
sardoal_dpd_swap_irq,max_delays_ns,0.941
sardoal_dpd_swap_irq,period_ns,0.941176
sardoal_dpd_swap_irq,power_mw,49.5748
sardoal_dpd_swap_irq,setup_slack_ns,0.036344
sardoal_dpd_swap_irq,synth_cells,108288
sardoal_dpd_swap_irq,timed_endpoints,34611
sardoal_dpd_swap_irq,wire_length_um,513556
