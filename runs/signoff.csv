name,figure,value
platte_agu,bench_both0_c64_vectors_per_64,64
platte_agu,bench_both0_c8_vectors_per_64,64
platte_agu,bench_conv3x3_c16_vectors_per_64,64
platte_agu,bench_conv3x3_c32_vectors_per_64,64
platte_agu,bench_conv3x3_c8_vectors_per_64,64
platte_agu,bench_conv3x3_c8_window_off_per_64,64
platte_agu,bench_conv3x3_credit12_vectors_per_64,48.92
platte_agu,bench_conv3x3_vectors_per_64,64
platte_agu,bench_cycles,4547
platte_agu,bench_dilation0_c16_vectors_per_64,64
platte_agu,bench_dilation0_c8_vectors_per_64,64
platte_agu,bench_dilation0_y_vectors_per_64,64
platte_agu,bench_extra_k12_vectors_per_64,48
platte_agu,bench_extra_k2_vectors_per_64,64
platte_agu,bench_extra_s1_vectors_per_64,44.07
platte_agu,bench_extra_s2_vectors_per_64,49.1
platte_agu,bench_fill_order_refill_vectors_per_64,51.3
platte_agu,bench_packed_c16_vectors_per_64,45.18
platte_agu,bench_packed_c32_vectors_per_64,57.4
platte_agu,bench_packed_c8_k5_vectors_per_64,39.67
platte_agu,bench_packed_c8_s1_vectors_per_64,33.9
platte_agu,bench_packed_mixed_vectors_per_64,42.26
platte_agu,bench_power_virus_end_ns,3624.4
platte_agu,bench_power_virus_start_ns,952.6
platte_agu,bench_power_virus_vectors_per_64,64
platte_agu,bench_stride0_c64_vectors_per_64,64
platte_agu,bench_stride0_c8_vectors_per_64,64
platte_agu,bench_stride0_x_vectors_per_64,64
platte_agu,bench_wide_c32_w14_conflict_cycles,28
platte_agu,bench_wide_c32_w14_vectors_per_64,53.33
platte_agu,bench_wide_c32_w16_conflict_cycles,14
platte_agu,bench_wide_c32_w16_vectors_per_64,58.85
platte_agu,bench_wide_c64_w14_conflict_cycles,0
platte_agu,bench_wide_c64_w14_vectors_per_64,64
platte_agu,bench_wide_c96_w14_conflict_cycles,0
platte_agu,bench_wide_c96_w14_vectors_per_64,64
platte_agu,bench_wide_c96_w16_conflict_cycles,0
platte_agu,bench_wide_c96_w16_vectors_per_64,64
platte_agu,cell_area_um2,8475.89
platte_agu,core_area_um2,45854.6
platte_agu,die_area_um2,45854.6
platte_agu,excepted_endpoints,116
platte_agu,exceptions,9
platte_agu,hold_slack_ns,0.01511
platte_agu,max_delays_ns,5.869
platte_agu,period_ns,0.869565
platte_agu,power_mw,62.2462
platte_agu,setup_slack_ns,0.067227
platte_agu,synth_cells,41493
platte_agu,timed_endpoints,69538
platte_agu,wire_length_um,583583
platte_agu_1g2,bench_both0_c64_vectors_per_64,64
platte_agu_1g2,bench_both0_c8_vectors_per_64,64
platte_agu_1g2,bench_conv3x3_c16_vectors_per_64,64
platte_agu_1g2,bench_conv3x3_c32_vectors_per_64,64
platte_agu_1g2,bench_conv3x3_c8_vectors_per_64,64
platte_agu_1g2,bench_conv3x3_c8_window_off_per_64,64
platte_agu_1g2,bench_conv3x3_credit12_vectors_per_64,48.92
platte_agu_1g2,bench_conv3x3_vectors_per_64,64
platte_agu_1g2,bench_cycles,4569
platte_agu_1g2,bench_dilation0_c16_vectors_per_64,64
platte_agu_1g2,bench_dilation0_c8_vectors_per_64,64
platte_agu_1g2,bench_dilation0_y_vectors_per_64,64
platte_agu_1g2,bench_extra_k12_vectors_per_64,48
platte_agu_1g2,bench_extra_k2_vectors_per_64,64
platte_agu_1g2,bench_extra_s1_vectors_per_64,44.07
platte_agu_1g2,bench_extra_s2_vectors_per_64,49.1
platte_agu_1g2,bench_fill_order_refill_vectors_per_64,51.3
platte_agu_1g2,bench_packed_c16_vectors_per_64,45.18
platte_agu_1g2,bench_packed_c32_vectors_per_64,57.4
platte_agu_1g2,bench_packed_c8_k5_vectors_per_64,39.67
platte_agu_1g2,bench_packed_c8_s1_vectors_per_64,33.9
platte_agu_1g2,bench_packed_mixed_vectors_per_64,42.26
platte_agu_1g2,bench_power_virus_end_ns,3478.6
platte_agu_1g2,bench_power_virus_start_ns,917.4
platte_agu_1g2,bench_power_virus_vectors_per_64,64
platte_agu_1g2,bench_stride0_c64_vectors_per_64,64
platte_agu_1g2,bench_stride0_c8_vectors_per_64,64
platte_agu_1g2,bench_stride0_x_vectors_per_64,64
platte_agu_1g2,bench_wide_c32_w14_conflict_cycles,28
platte_agu_1g2,bench_wide_c32_w14_vectors_per_64,53.33
platte_agu_1g2,bench_wide_c32_w16_conflict_cycles,14
platte_agu_1g2,bench_wide_c32_w16_vectors_per_64,58.85
platte_agu_1g2,bench_wide_c64_w14_conflict_cycles,0
platte_agu_1g2,bench_wide_c64_w14_vectors_per_64,64
platte_agu_1g2,bench_wide_c96_w14_conflict_cycles,0
platte_agu_1g2,bench_wide_c96_w14_vectors_per_64,64
platte_agu_1g2,bench_wide_c96_w16_conflict_cycles,0
platte_agu_1g2,bench_wide_c96_w16_vectors_per_64,64
platte_agu_1g2,cell_area_um2,8475.89
platte_agu_1g2,core_area_um2,45854.6
platte_agu_1g2,die_area_um2,45854.6
platte_agu_1g2,excepted_endpoints,116
platte_agu_1g2,exceptions,9
platte_agu_1g2,hold_slack_ns,0.01511
platte_agu_1g2,max_delays_ns,5.833
platte_agu_1g2,period_ns,0.833333
platte_agu_1g2,power_mw,64.9139
platte_agu_1g2,setup_slack_ns,0.030995
platte_agu_1g2,synth_cells,41493
platte_agu_1g2,timed_endpoints,69538
platte_agu_1g2,wire_length_um,583583
platte_agu_eco,bench_both0_c64_vectors_per_64,64
platte_agu_eco,bench_both0_c8_vectors_per_64,64
platte_agu_eco,bench_conv3x3_c16_vectors_per_64,64
platte_agu_eco,bench_conv3x3_c32_vectors_per_64,64
platte_agu_eco,bench_conv3x3_c8_vectors_per_64,64
platte_agu_eco,bench_conv3x3_c8_window_off_per_64,64
platte_agu_eco,bench_conv3x3_credit12_vectors_per_64,48.92
platte_agu_eco,bench_conv3x3_vectors_per_64,64
platte_agu_eco,bench_cycles,4547
platte_agu_eco,bench_dilation0_c16_vectors_per_64,64
platte_agu_eco,bench_dilation0_c8_vectors_per_64,64
platte_agu_eco,bench_dilation0_y_vectors_per_64,64
platte_agu_eco,bench_extra_k12_vectors_per_64,48
platte_agu_eco,bench_extra_k2_vectors_per_64,64
platte_agu_eco,bench_extra_s1_vectors_per_64,44.07
platte_agu_eco,bench_extra_s2_vectors_per_64,49.1
platte_agu_eco,bench_fill_order_refill_vectors_per_64,51.3
platte_agu_eco,bench_packed_c16_vectors_per_64,45.18
platte_agu_eco,bench_packed_c32_vectors_per_64,57.4
platte_agu_eco,bench_packed_c8_k5_vectors_per_64,39.67
platte_agu_eco,bench_packed_c8_s1_vectors_per_64,33.9
platte_agu_eco,bench_packed_mixed_vectors_per_64,42.26
platte_agu_eco,bench_power_virus_end_ns,3624.4
platte_agu_eco,bench_power_virus_start_ns,952.6
platte_agu_eco,bench_power_virus_vectors_per_64,64
platte_agu_eco,bench_stride0_c64_vectors_per_64,64
platte_agu_eco,bench_stride0_c8_vectors_per_64,64
platte_agu_eco,bench_stride0_x_vectors_per_64,64
platte_agu_eco,bench_wide_c32_w14_conflict_cycles,28
platte_agu_eco,bench_wide_c32_w14_vectors_per_64,53.33
platte_agu_eco,bench_wide_c32_w16_conflict_cycles,14
platte_agu_eco,bench_wide_c32_w16_vectors_per_64,58.85
platte_agu_eco,bench_wide_c64_w14_conflict_cycles,0
platte_agu_eco,bench_wide_c64_w14_vectors_per_64,64
platte_agu_eco,bench_wide_c96_w14_conflict_cycles,0
platte_agu_eco,bench_wide_c96_w14_vectors_per_64,64
platte_agu_eco,bench_wide_c96_w16_conflict_cycles,0
platte_agu_eco,bench_wide_c96_w16_vectors_per_64,64
platte_agu_eco,cell_area_um2,7916.72
platte_agu_eco,core_area_um2,45854.6
platte_agu_eco,die_area_um2,45854.6
platte_agu_eco,excepted_endpoints,116
platte_agu_eco,exceptions,9
platte_agu_eco,hold_slack_ns,0.014949
platte_agu_eco,max_delays_ns,5.869
platte_agu_eco,period_ns,0.869565
platte_agu_eco,power_mw,62.4891
platte_agu_eco,setup_slack_ns,0.064934
platte_agu_eco,synth_cells,38105
platte_agu_eco,timed_endpoints,65461
platte_agu_eco,wire_length_um,560738
platte_agu_eco_1g2,bench_both0_c64_vectors_per_64,64
platte_agu_eco_1g2,bench_both0_c8_vectors_per_64,64
platte_agu_eco_1g2,bench_conv3x3_c16_vectors_per_64,64
platte_agu_eco_1g2,bench_conv3x3_c32_vectors_per_64,64
platte_agu_eco_1g2,bench_conv3x3_c8_vectors_per_64,64
platte_agu_eco_1g2,bench_conv3x3_c8_window_off_per_64,64
platte_agu_eco_1g2,bench_conv3x3_credit12_vectors_per_64,48.92
platte_agu_eco_1g2,bench_conv3x3_vectors_per_64,64
platte_agu_eco_1g2,bench_cycles,4569
platte_agu_eco_1g2,bench_dilation0_c16_vectors_per_64,64
platte_agu_eco_1g2,bench_dilation0_c8_vectors_per_64,64
platte_agu_eco_1g2,bench_dilation0_y_vectors_per_64,64
platte_agu_eco_1g2,bench_extra_k12_vectors_per_64,48
platte_agu_eco_1g2,bench_extra_k2_vectors_per_64,64
platte_agu_eco_1g2,bench_extra_s1_vectors_per_64,44.07
platte_agu_eco_1g2,bench_extra_s2_vectors_per_64,49.1
platte_agu_eco_1g2,bench_fill_order_refill_vectors_per_64,51.3
platte_agu_eco_1g2,bench_packed_c16_vectors_per_64,45.18
platte_agu_eco_1g2,bench_packed_c32_vectors_per_64,57.4
platte_agu_eco_1g2,bench_packed_c8_k5_vectors_per_64,39.67
platte_agu_eco_1g2,bench_packed_c8_s1_vectors_per_64,33.9
platte_agu_eco_1g2,bench_packed_mixed_vectors_per_64,42.26
platte_agu_eco_1g2,bench_power_virus_end_ns,3478.6
platte_agu_eco_1g2,bench_power_virus_start_ns,917.4
platte_agu_eco_1g2,bench_power_virus_vectors_per_64,64
platte_agu_eco_1g2,bench_stride0_c64_vectors_per_64,64
platte_agu_eco_1g2,bench_stride0_c8_vectors_per_64,64
platte_agu_eco_1g2,bench_stride0_x_vectors_per_64,64
platte_agu_eco_1g2,bench_wide_c32_w14_conflict_cycles,28
platte_agu_eco_1g2,bench_wide_c32_w14_vectors_per_64,53.33
platte_agu_eco_1g2,bench_wide_c32_w16_conflict_cycles,14
platte_agu_eco_1g2,bench_wide_c32_w16_vectors_per_64,58.85
platte_agu_eco_1g2,bench_wide_c64_w14_conflict_cycles,0
platte_agu_eco_1g2,bench_wide_c64_w14_vectors_per_64,64
platte_agu_eco_1g2,bench_wide_c96_w14_conflict_cycles,0
platte_agu_eco_1g2,bench_wide_c96_w14_vectors_per_64,64
platte_agu_eco_1g2,bench_wide_c96_w16_conflict_cycles,0
platte_agu_eco_1g2,bench_wide_c96_w16_vectors_per_64,64
platte_agu_eco_1g2,cell_area_um2,7916.72
platte_agu_eco_1g2,core_area_um2,45854.6
platte_agu_eco_1g2,die_area_um2,45854.6
platte_agu_eco_1g2,excepted_endpoints,116
platte_agu_eco_1g2,exceptions,9
platte_agu_eco_1g2,hold_slack_ns,0.014949
platte_agu_eco_1g2,max_delays_ns,5.833
platte_agu_eco_1g2,period_ns,0.833333
platte_agu_eco_1g2,power_mw,65.167
platte_agu_eco_1g2,setup_slack_ns,0.028702
platte_agu_eco_1g2,synth_cells,38105
platte_agu_eco_1g2,timed_endpoints,65461
platte_agu_eco_1g2,wire_length_um,560738
