name,figure,value
elnath_rcu,bench_full_load_end_ns,47265.9
elnath_rcu,bench_full_load_start_ns,36360.9
elnath_rcu,bench_idle_end_ns,37262.4
elnath_rcu,bench_idle_start_ns,7898.9
elnath_rcu,bench_one_channel_end_ns,18476.7
elnath_rcu,bench_one_channel_start_ns,7571.7
elnath_rcu,bench_updates_per_cycle,3.714
elnath_rcu,cell_area_um2,149713
elnath_rcu,core_area_um2,7.1801e+06
elnath_rcu,die_area_um2,7.4279e+06
elnath_rcu,excepted_endpoints,186
elnath_rcu,exceptions,9
elnath_rcu,hold_slack_ns,0.13743
elnath_rcu,max_delays_ns,7.27
elnath_rcu,period_ns,7.27
elnath_rcu,power_mw,92.684
elnath_rcu,setup_slack_ns,1.20908
elnath_rcu,synth_cells,5315
elnath_rcu,timed_endpoints,6641
elnath_rcu,wire_length_um,1.16213e+06
elnath_rcu_compact,bench_full_load_end_ns,47265.9
elnath_rcu_compact,bench_full_load_start_ns,36360.9
elnath_rcu_compact,bench_idle_end_ns,37262.4
elnath_rcu_compact,bench_idle_start_ns,7898.9
elnath_rcu_compact,bench_one_channel_end_ns,18476.7
elnath_rcu_compact,bench_one_channel_start_ns,7571.7
elnath_rcu_compact,bench_updates_per_cycle,3.714
elnath_rcu_compact,cell_area_um2,148342
elnath_rcu_compact,core_area_um2,6.29821e+06
elnath_rcu_compact,die_area_um2,6.53101e+06
elnath_rcu_compact,excepted_endpoints,186
elnath_rcu_compact,exceptions,9
elnath_rcu_compact,hold_slack_ns,0.144983
elnath_rcu_compact,max_delays_ns,7.27
elnath_rcu_compact,period_ns,7.27
elnath_rcu_compact,power_mw,90.5689
elnath_rcu_compact,setup_slack_ns,0.965974
elnath_rcu_compact,synth_cells,5315
elnath_rcu_compact,timed_endpoints,6641
elnath_rcu_compact,wire_length_um,1.1385e+06
elnath_rcu_metal_fix,bench_full_load_end_ns,47265.9
elnath_rcu_metal_fix,bench_full_load_start_ns,36360.9
elnath_rcu_metal_fix,bench_idle_end_ns,37262.4
elnath_rcu_metal_fix,bench_idle_start_ns,7898.9
elnath_rcu_metal_fix,bench_one_channel_end_ns,18476.7
elnath_rcu_metal_fix,bench_one_channel_start_ns,7571.7
elnath_rcu_metal_fix,bench_updates_per_cycle,3.714
elnath_rcu_metal_fix,cell_area_um2,150374
elnath_rcu_metal_fix,core_area_um2,7.1801e+06
elnath_rcu_metal_fix,die_area_um2,7.4279e+06
elnath_rcu_metal_fix,excepted_endpoints,200
elnath_rcu_metal_fix,exceptions,9
elnath_rcu_metal_fix,hold_slack_ns,0.150213
elnath_rcu_metal_fix,max_delays_ns,7.27
elnath_rcu_metal_fix,period_ns,7.27
elnath_rcu_metal_fix,power_mw,91.1503
elnath_rcu_metal_fix,setup_slack_ns,1.36568
elnath_rcu_metal_fix,synth_cells,8838
elnath_rcu_metal_fix,timed_endpoints,6650
elnath_rcu_metal_fix,wire_length_um,1.2094e+06
rcu_channel,bench_full_load_end_ns,47265.9
rcu_channel,bench_full_load_start_ns,36360.9
rcu_channel,bench_idle_end_ns,37262.4
rcu_channel,bench_idle_start_ns,7898.9
rcu_channel,bench_one_channel_end_ns,18476.7
rcu_channel,bench_one_channel_start_ns,7571.7
rcu_channel,bench_updates_per_cycle,3.714
rcu_channel,cell_area_um2,324190
rcu_channel,core_area_um2,1.32735e+06
rcu_channel,die_area_um2,1.3606e+06
rcu_channel,excepted_endpoints,0
rcu_channel,exceptions,3
rcu_channel,hold_slack_ns,0.133917
rcu_channel,period_ns,7.27
rcu_channel,power_mw,22.356
rcu_channel,setup_slack_ns,0.400834
rcu_channel,synth_cells,14477
rcu_channel,timed_endpoints,13103
rcu_channel,wire_length_um,1.21648e+06
rcu_channel_compact,bench_full_load_end_ns,47265.9
rcu_channel_compact,bench_full_load_start_ns,36360.9
rcu_channel_compact,bench_idle_end_ns,37262.4
rcu_channel_compact,bench_idle_start_ns,7898.9
rcu_channel_compact,bench_one_channel_end_ns,18476.7
rcu_channel_compact,bench_one_channel_start_ns,7571.7
rcu_channel_compact,bench_updates_per_cycle,3.714
rcu_channel_compact,cell_area_um2,324182
rcu_channel_compact,core_area_um2,1.14422e+06
rcu_channel_compact,die_area_um2,1.17511e+06
rcu_channel_compact,excepted_endpoints,0
rcu_channel_compact,exceptions,3
rcu_channel_compact,hold_slack_ns,0.137311
rcu_channel_compact,period_ns,7.27
rcu_channel_compact,power_mw,21.7641
rcu_channel_compact,setup_slack_ns,0.407584
rcu_channel_compact,synth_cells,14477
rcu_channel_compact,timed_endpoints,13103
rcu_channel_compact,wire_length_um,1.14962e+06
