name,figure,value
umeara_nx,bench_cycles,351084
umeara_nx,bench_in_bits_per_cycle,256
umeara_nx,bench_landed_bits_per_cycle,512
umeara_nx,cell_area_um2,7766.05
umeara_nx,core_area_um2,140598
umeara_nx,die_area_um2,142321
umeara_nx,excepted_endpoints,24697
umeara_nx,exceptions,53
umeara_nx,hold_slack_ns,0.013226
umeara_nx,max_delays_ns,2.2222
umeara_nx,period_ns,0.8889
umeara_nx,power_mw,123.933
umeara_nx,setup_slack_ns,0.111205
umeara_nx,synth_cells,37046
umeara_nx,timed_endpoints,88834
umeara_nx,wire_length_um,757844
umeara_nx-eco,bench_cycles,351084
umeara_nx-eco,bench_in_bits_per_cycle,256
umeara_nx-eco,bench_landed_bits_per_cycle,512
umeara_nx-eco,cell_area_um2,7662.94
umeara_nx-eco,core_area_um2,140598
umeara_nx-eco,die_area_um2,142321
umeara_nx-eco,excepted_endpoints,24585
umeara_nx-eco,exceptions,53
umeara_nx-eco,hold_slack_ns,0.013324
umeara_nx-eco,max_delays_ns,2.2222
umeara_nx-eco,period_ns,0.8889
umeara_nx-eco,power_mw,123.765
umeara_nx-eco,setup_slack_ns,0.076581
umeara_nx-eco,synth_cells,36998
umeara_nx-eco,timed_endpoints,88828
umeara_nx-eco,wire_length_um,756140
umeara_nx_compact,bench_cycles,351084
umeara_nx_compact,bench_in_bits_per_cycle,256
umeara_nx_compact,bench_landed_bits_per_cycle,512
umeara_nx_compact,cell_area_um2,7694.39
umeara_nx_compact,core_area_um2,124481
umeara_nx_compact,die_area_um2,126102
umeara_nx_compact,excepted_endpoints,24865
umeara_nx_compact,exceptions,53
umeara_nx_compact,hold_slack_ns,0.012429
umeara_nx_compact,max_delays_ns,2.2222
umeara_nx_compact,period_ns,0.8889
umeara_nx_compact,power_mw,123.683
umeara_nx_compact,setup_slack_ns,0.10227
umeara_nx_compact,synth_cells,37046
umeara_nx_compact,timed_endpoints,88834
umeara_nx_compact,wire_length_um,735338
umeara_nx_w16,bench_cycles,389959
umeara_nx_w16,bench_in_bits_per_cycle,256
umeara_nx_w16,bench_landed_bits_per_cycle,512
umeara_nx_w16,cell_area_um2,8739.32
umeara_nx_w16,core_area_um2,156487
umeara_nx_w16,die_area_um2,158304
umeara_nx_w16,excepted_endpoints,27289
umeara_nx_w16,exceptions,53
umeara_nx_w16,hold_slack_ns,0.012527
umeara_nx_w16,max_delays_ns,2.2222
umeara_nx_w16,period_ns,0.8889
umeara_nx_w16,power_mw,137.553
umeara_nx_w16,setup_slack_ns,0.111502
umeara_nx_w16,synth_cells,42772
umeara_nx_w16,timed_endpoints,96714
umeara_nx_w16,wire_length_um,846974
umeara_nx_w16-eco,bench_cycles,389959
umeara_nx_w16-eco,bench_in_bits_per_cycle,256
umeara_nx_w16-eco,bench_landed_bits_per_cycle,512
umeara_nx_w16-eco,cell_area_um2,8675.06
umeara_nx_w16-eco,core_area_um2,156487
umeara_nx_w16-eco,die_area_um2,158304
umeara_nx_w16-eco,excepted_endpoints,27305
umeara_nx_w16-eco,exceptions,53
umeara_nx_w16-eco,hold_slack_ns,0.013302
umeara_nx_w16-eco,max_delays_ns,2.2222
umeara_nx_w16-eco,period_ns,0.8889
umeara_nx_w16-eco,power_mw,137.635
umeara_nx_w16-eco,setup_slack_ns,0.105824
umeara_nx_w16-eco,synth_cells,42771
umeara_nx_w16-eco,timed_endpoints,96708
umeara_nx_w16-eco,wire_length_um,834627
umeara_nx_w16-id_window,bench_cycles,389959
umeara_nx_w16-id_window,bench_in_bits_per_cycle,256
umeara_nx_w16-id_window,bench_landed_bits_per_cycle,512
umeara_nx_w16-id_window,cell_area_um2,8675.06
umeara_nx_w16-id_window,core_area_um2,156487
umeara_nx_w16-id_window,die_area_um2,158304
umeara_nx_w16-id_window,excepted_endpoints,27305
umeara_nx_w16-id_window,exceptions,53
umeara_nx_w16-id_window,hold_slack_ns,0.013302
umeara_nx_w16-id_window,max_delays_ns,2.2222
umeara_nx_w16-id_window,period_ns,0.8889
umeara_nx_w16-id_window,power_mw,137.635
umeara_nx_w16-id_window,setup_slack_ns,0.105824
umeara_nx_w16-id_window,synth_cells,42767
umeara_nx_w16-id_window,timed_endpoints,96708
umeara_nx_w16-id_window,wire_length_um,834637
