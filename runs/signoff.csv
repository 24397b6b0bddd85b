name,figure,value
rcu_channel,bench_full_load_end_ns,47265.9
rcu_channel,bench_full_load_start_ns,36360.9
rcu_channel,bench_idle_end_ns,37262.4
rcu_channel,bench_idle_start_ns,7898.9
rcu_channel,bench_one_channel_end_ns,18476.7
rcu_channel,bench_one_channel_start_ns,7571.7
rcu_channel,bench_updates_per_cycle,3.714
rcu_channel,cell_area_um2,316702
rcu_channel,core_area_um2,1.32735e+06
rcu_channel,die_area_um2,1.3606e+06
rcu_channel,excepted_endpoints,0
rcu_channel,exceptions,3
rcu_channel,hold_slack_ns,0.056207
rcu_channel,period_ns,7.27
rcu_channel,power_mw,22.1841
rcu_channel,setup_slack_ns,0.655204
rcu_channel,synth_cells,13981
rcu_channel,timed_endpoints,12994
rcu_channel,wire_length_um,1.17015e+06
