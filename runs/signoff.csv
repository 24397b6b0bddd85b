name,figure,value
rcu_channel,bench_full_load_end_ns,45462.9
rcu_channel,bench_full_load_start_ns,34557.9
rcu_channel,bench_idle_end_ns,35510.3
rcu_channel,bench_idle_start_ns,6103.2
rcu_channel,bench_one_channel_end_ns,16673.7
rcu_channel,bench_one_channel_start_ns,5768.7
rcu_channel,bench_updates_per_cycle,3.718
rcu_channel,cell_area_um2,315905
rcu_channel,core_area_um2,1.32689e+06
rcu_channel,die_area_um2,1.36015e+06
rcu_channel,excepted_endpoints,0
rcu_channel,exceptions,3
rcu_channel,hold_slack_ns,0.06928
rcu_channel,period_ns,7.27
rcu_channel,power_mw,22.4244
rcu_channel,setup_slack_ns,0.780683
rcu_channel,synth_cells,13982
rcu_channel,timed_endpoints,12984
rcu_channel,wire_length_um,1.21689e+06
