name,figure,value
tfb_channel,bench_kicks_per_bunch_clock,1
tfb_channel,bench_latency_max_cycles,19.441
tfb_channel,bench_latency_spread_ns,0
tfb_channel,bench_power_from_ns,3.10028e+06
tfb_channel,bench_power_to_ns,3.28876e+06
tfb_channel,cell_area_um2,384081
tfb_channel,core_area_um2,1.09895e+06
tfb_channel,die_area_um2,1.11431e+06
tfb_channel,excepted_endpoints,0
tfb_channel,exceptions,2
tfb_channel,hold_slack_ns,0.046565
tfb_channel,period_ns,8.5034
tfb_channel,power_mw,23.7041
tfb_channel,setup_slack_ns,0.243737
tfb_channel,synth_cells,24653
tfb_channel,timed_endpoints,10686
tfb_channel,wire_length_um,1.22146e+06
tfb_chip,bench_kicks_per_bunch_clock,1
tfb_chip,bench_latency_max_cycles,19.441
tfb_chip,bench_latency_spread_ns,0
tfb_chip,bench_power_from_ns,3.10028e+06
tfb_chip,bench_power_to_ns,3.28876e+06
tfb_chip,cell_area_um2,546969
tfb_chip,core_area_um2,7.06121e+06
tfb_chip,die_area_um2,1.1441e+07
tfb_chip,excepted_endpoints,926
tfb_chip,exceptions,16
tfb_chip,hold_slack_ns,0.151704
tfb_chip,max_delays_ns,18.5034
tfb_chip,multicycles,1
tfb_chip,period_ns,8.5034
tfb_chip,power_mw,191.957
tfb_chip,setup_slack_ns,0
tfb_chip,synth_cells,20492
tfb_chip,timed_endpoints,17753
tfb_chip,wire_length_um,3.42417e+06
tfb_chip-eco1,bench_kicks_per_bunch_clock,1
tfb_chip-eco1,bench_latency_max_cycles,19.441
tfb_chip-eco1,bench_latency_spread_ns,0
tfb_chip-eco1,bench_power_from_ns,3.10028e+06
tfb_chip-eco1,bench_power_to_ns,3.28876e+06
tfb_chip-eco1,cell_area_um2,515226
tfb_chip-eco1,core_area_um2,7.06121e+06
tfb_chip-eco1,die_area_um2,1.1441e+07
tfb_chip-eco1,excepted_endpoints,916
tfb_chip-eco1,exceptions,16
tfb_chip-eco1,hold_slack_ns,0.051139
tfb_chip-eco1,max_delays_ns,18.5034
tfb_chip-eco1,multicycles,1
tfb_chip-eco1,period_ns,8.5034
tfb_chip-eco1,power_mw,188.955
tfb_chip-eco1,setup_slack_ns,0
tfb_chip-eco1,synth_cells,18695
tfb_chip-eco1,timed_endpoints,17698
tfb_chip-eco1,wire_length_um,3.58203e+06
