name,figure,value
usb3_adapter,bench_alternating_hp_gbps,100
usb3_adapter,bench_alternating_lc_gbps,80
usb3_adapter,bench_answer_cycles,10
usb3_adapter,bench_cycles,11304
usb3_adapter,bench_down_gbps,159.9
usb3_adapter,bench_down_latency_cycles,10
usb3_adapter,bench_replay_down_gbps,159.8
usb3_adapter,bench_up_gbps,160
usb3_adapter,bench_up_latency_cycles,11
usb3_adapter,bench_west_rx_gbps,158.3
usb3_adapter,bench_west_tx_gbps,154.1
usb3_adapter,cell_area_um2,10561.1
usb3_adapter,core_area_um2,46280.7
usb3_adapter,die_area_um2,47234.3
usb3_adapter,excepted_endpoints,316
usb3_adapter,exceptions,12
usb3_adapter,hold_slack_ns,0.004367
usb3_adapter,max_delays_ns,0.8
usb3_adapter,period_ns,0.8
usb3_adapter,power_mw,180.582
usb3_adapter,setup_slack_ns,0.017449
usb3_adapter,synth_cells,53786
usb3_adapter,timed_endpoints,57056
usb3_adapter,wire_length_um,613906
