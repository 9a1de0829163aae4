name,figure,value
chapala_mdp,bench_cycles,6983
chapala_mdp,bench_throughput_gbps,230.4
chapala_mdp,cell_area_um2,11983.5
chapala_mdp,core_area_um2,39459.6
chapala_mdp,die_area_um2,40988.7
chapala_mdp,excepted_endpoints,208
chapala_mdp,exceptions,15
chapala_mdp,hold_slack_ns,0.002065
chapala_mdp,max_delays_ns,7.777
chapala_mdp,multicycles,10
chapala_mdp,period_ns,1.1111
chapala_mdp,power_mw,61.3138
chapala_mdp,setup_slack_ns,0.007583
chapala_mdp,synth_cells,87554
chapala_mdp,timed_endpoints,51365
chapala_mdp,wire_length_um,699394
