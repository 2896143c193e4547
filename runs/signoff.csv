name,figure,value
usb3_adapter,bench_alternating_hp_gbps,100
usb3_adapter,bench_alternating_lc_gbps,80
usb3_adapter,bench_answer_cycles,10
usb3_adapter,bench_cycles,11192
usb3_adapter,bench_down_gbps,160
usb3_adapter,bench_down_latency_cycles,10
usb3_adapter,bench_far_resends,429
usb3_adapter,bench_idle_lrty_cycles,10
usb3_adapter,bench_lrty_cycles,102
usb3_adapter,bench_lrty_follower_shared,7
usb3_adapter,bench_other_port_words_per_cycle_0,0.42
usb3_adapter,bench_other_port_words_per_cycle_1,0.51
usb3_adapter,bench_replay_down_gbps,159.8
usb3_adapter,bench_resends,847
usb3_adapter,bench_retries,785
usb3_adapter,bench_stall_cases,578
usb3_adapter,bench_stall_resent_after_release,0
usb3_adapter,bench_two_stalls_cases,15
usb3_adapter,bench_up_gbps,160
usb3_adapter,bench_up_latency_cycles,11
usb3_adapter,bench_west_rx_gbps,158.3
usb3_adapter,bench_west_tx_gbps,154.1
usb3_adapter,cell_area_um2,10392.8
usb3_adapter,core_area_um2,46280.7
usb3_adapter,die_area_um2,47234.3
usb3_adapter,die_aspect,1.50107
usb3_adapter,excepted_endpoints,320
usb3_adapter,exceptions,14
usb3_adapter,hold_slack_ns,0.012485
usb3_adapter,max_delays_ns,0.8
usb3_adapter,period_ns,0.8
usb3_adapter,power_mw,180.45
usb3_adapter,setup_slack_ns,0.016578
usb3_adapter,synth_cells,53190
usb3_adapter,timed_endpoints,59216
usb3_adapter,wire_length_um,667903
usb3_adapter_eco,bench_alternating_hp_gbps,100
usb3_adapter_eco,bench_alternating_lc_gbps,80
usb3_adapter_eco,bench_answer_cycles,10
usb3_adapter_eco,bench_cycles,11192
usb3_adapter_eco,bench_down_gbps,160
usb3_adapter_eco,bench_down_latency_cycles,10
usb3_adapter_eco,bench_far_resends,429
usb3_adapter_eco,bench_idle_lrty_cycles,10
usb3_adapter_eco,bench_lrty_cycles,102
usb3_adapter_eco,bench_lrty_follower_shared,7
usb3_adapter_eco,bench_other_port_words_per_cycle_0,0.42
usb3_adapter_eco,bench_other_port_words_per_cycle_1,0.51
usb3_adapter_eco,bench_replay_down_gbps,159.8
usb3_adapter_eco,bench_resends,847
usb3_adapter_eco,bench_retries,785
usb3_adapter_eco,bench_stall_cases,578
usb3_adapter_eco,bench_stall_resent_after_release,0
usb3_adapter_eco,bench_two_stalls_cases,15
usb3_adapter_eco,bench_up_gbps,160
usb3_adapter_eco,bench_up_latency_cycles,11
usb3_adapter_eco,bench_west_rx_gbps,158.3
usb3_adapter_eco,bench_west_tx_gbps,154.1
usb3_adapter_eco,cell_area_um2,10726.2
usb3_adapter_eco,core_area_um2,46280.7
usb3_adapter_eco,die_area_um2,47234.3
usb3_adapter_eco,die_aspect,1.50107
usb3_adapter_eco,excepted_endpoints,316
usb3_adapter_eco,exceptions,12
usb3_adapter_eco,hold_slack_ns,0.009393
usb3_adapter_eco,max_delays_ns,0.8
usb3_adapter_eco,period_ns,0.8
usb3_adapter_eco,power_mw,181.97
usb3_adapter_eco,setup_slack_ns,0.016106
usb3_adapter_eco,synth_cells,55041
usb3_adapter_eco,timed_endpoints,59688
usb3_adapter_eco,wire_length_um,677393
